#!/usr/bin/env bash
# Writes a variant of the router's RTL into a folder: the arbiter with bit 0
# of the constant in 'last - 5'd1' inverted for output 3 as a module of its
# own (noc_arbiter_m), and the allocator instantiating it in copy 0 (copy0) or
# in every copy (all_copies). files.txt lists the variant's files.
# Usage: mutate.sh copy0|all_copies FOLDER RTL_FILES...
set -euo pipefail
variant=$1
folder=$2
shift 2
case $variant in
    copy0) copies="k == 0" ;;
    all_copies) copies="1" ;;
    *) echo "mutate.sh: unknown variant $variant" >&2; exit 1 ;;
esac
: > "$folder/files.txt"
for file in "$@"; do
    name=$(basename "$file")
    case $name in
        noc_arbiter.v)
            cp "$file" "$folder/$name"
            sed -e 's/^module noc_arbiter (/module noc_arbiter_m (/' \
                -e "s/(last - 5'd1)/(last - ((o == 3) ? 5'd0 : 5'd1))/" \
                "$file" > "$folder/noc_arbiter_m.v"
            grep -q "module noc_arbiter_m (" "$folder/noc_arbiter_m.v"
            grep -q "(o == 3) ? 5'd0 : 5'd1" "$folder/noc_arbiter_m.v"
            echo "$folder/noc_arbiter_m.v" >> "$folder/files.txt"
            ;;
        noc_allocator.v)
            # copy k takes the mutated arbiter where the condition holds
            awk -v copies="$copies" '
                /^ *noc_arbiter u_arbiter \($/ && !done {
                    indent = substr($0, 1, index($0, "noc_arbiter") - 1)
                    print indent "if (" copies ") begin : g_mutant"
                    print indent "noc_arbiter_m u_arbiter ("
                    body = ""
                    while ((getline line) > 0) {
                        body = body line "\n"
                        if (line ~ /^ *\);$/) break
                    }
                    printf "%s", body
                    print indent "end else begin : g_plain"
                    print indent "noc_arbiter u_arbiter ("
                    printf "%s", body
                    print indent "end"
                    done = 1
                    next
                }
                { print }
            ' "$file" > "$folder/$name"
            grep -q "g_mutant" "$folder/$name"
            ;;
        *)
            cp "$file" "$folder/$name"
            ;;
    esac
    echo "$folder/$name" >> "$folder/files.txt"
done
