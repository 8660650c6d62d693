"""Side-by-side variants of masked mutants, and the report of their bench runs."""

import argparse
import ast
import re
import sys
from pathlib import Path

KINDS = {"stand-in": "survivor", "bad": "bad"}


def read_table(path, level):
    """Entries of one level, each with its instances and edits per kind."""
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        if word == "survivor":
            entry_level, entry_number, module, change = rest.split(" ", 3)
            entries.append({"level": entry_level, "number": int(entry_number), "module": module,
                            "change": change, "stand-in": [], "bad": [], "edits": {"stand-in": [], "bad": []}})
        elif word in KINDS and entries:
            entries[-1][word] = rest.split()
        elif word == "edit" and entries:
            match = re.fullmatch(r'(\S+) (\d+) ("(?:[^"\\]|\\.)*") ("(?:[^"\\]|\\.)*")', rest)
            if not match or match.group(1) not in KINDS:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            kind, count, old, new = match.groups()
            entries[-1]["edits"][kind].append((int(count), ast.literal_eval(old), ast.literal_eval(new)))
        else:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    for entry in entries:
        for kind in KINDS:
            if not entry[kind] or not entry["edits"][kind]:
                sys.exit(f"{path}: {entry['level']} {entry['number']} has no {kind} instance or edit")
    return [entry for entry in entries if entry["level"] == level]


def read_modules(files):
    """Module name to source text, one module per file."""
    modules = {}
    for name in files:
        text = Path(name).read_text()
        found = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(found) != 1:
            sys.exit(f"{name}: expected one module, found {len(found)}")
        modules[found[0]] = text
    return modules


def instantiated(text, modules):
    """Modules that a source text instantiates."""
    names = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\\?[\w\[\]]+\s*\()", text, re.M)
    return {name for name in names if name in modules}


def holders(leaf, top, modules):
    """The leaf and every module between it and the top that holds it."""
    children = {name: instantiated(text, modules) for name, text in modules.items()}
    chain = {leaf}
    grew = True
    while grew:
        grew = False
        for name, below in children.items():
            if name not in chain and below & chain:
                chain.add(name)
                grew = True
    if top not in chain:
        sys.exit(f"{leaf} is not below {top}")
    return chain, children


def replace(text, old, new, count, where):
    found = text.count(old)
    if found != count:
        sys.exit(f"{where}: '{old}' found {found} times, expected {count}")
    return text.replace(old, new)


def flag_block(paths):
    """Flag that is on only in the named instances, printed once at time 0."""
    lines = ["", "    bit survivor;", "", "    initial begin", "        survivor = 1'b0;"]
    for path in paths:
        lines += [f'        if ($sformatf("%m") == "{path}")', "            survivor = 1'b1;"]
    lines += ["        if (survivor)", '            $display("SURVIVOR CHANGE %m");', "    end"]
    return "\n".join(lines) + "\n"


def ports(text):
    """Inputs, outputs and total output width of a module header, in order."""
    header = text[:text.index("\n);")]
    found = re.findall(r"^\s*(input|output)\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\]\s*)?(\w+)", header, re.M)
    inputs = [name for direction, _, _, name in found if direction == "input"]
    outputs = [name for direction, _, _, name in found if direction == "output"]
    width = sum(int(left or 0) - int(right or 0) + 1 for direction, left, right, _ in found if direction == "output")
    return inputs, outputs, width


def command_variants(options):
    files = Path(options.files).read_text().split()
    modules = read_modules(files)
    top = options.level
    inputs, outputs, width = ports(modules[top])
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    bench = [f"// Variants of {top} beside the testbench's dut, written by survivor.py", ""]
    listing = []

    for entry in read_table(options.table, top):
        leaf = entry["module"]
        chain, children = holders(leaf, top, modules)
        for kind, label in KINDS.items():
            name = f"{label}_{entry['number']}"
            instance = f"u_{name}"
            paths = [f"{options.bench_top}.{instance}.{path}" for path in entry[kind]]
            for module in sorted(chain):
                where = f"{top} {entry['number']} {kind}, {module}"
                text = modules[module]
                if module == leaf:
                    for count, old, new in entry["edits"][kind]:
                        text = replace(text, old, new, count, where)
                    end = text.index("\n);\n") + len("\n);\n")
                    text = text[:end] + flag_block(paths) + text[end:]
                text = replace(text, f"module {module} ", f"module {module}_{name} ", 1, where)
                for child in sorted(children[module] & chain):
                    text, found = re.subn(rf"^(\s*){child}\b(\s*(?:#\s*\(|\\?[\w\[\]]+\s*\())",
                                          rf"\g<1>{child}_{name}\g<2>", text, flags=re.M)
                    if not found:
                        sys.exit(f"{where}: no instance of {child} renamed")
                path = out / f"{module}_{name}.v"
                path.write_text(text)
                written.append(str(path))

            bench.append(f"{top}_{name} {instance} (")
            bench.append(",\n".join(f"    .{port}(bench.dut.{port})" for port in inputs))
            bench.append(");")
            bench.append("")
            bench.append(f"`SURVIVOR_COMPARE({name}, {{{', '.join(f'{instance}.{port}' for port in outputs)}}})")
            bench.append("")
            listing.append(f"{name} {kind} {top} {entry['number']} {' '.join(paths)}")

    bench.insert(2, f"wire [{width - 1}:0] reference_outputs = "
                    f"{{{', '.join(f'bench.dut.{port}' for port in outputs)}}};")
    bench.insert(3, "")
    (out / "variants.vh").write_text("\n".join(bench) + "\n")
    (out / "variants.txt").write_text("\n".join(listing) + "\n")
    (out / "files.txt").write_text("\n".join(written) + "\n")
    print(f"SURVIVOR VARIANTS {len(listing)} of {top}, {len(written)} modules in {out}")
    return 0


def read_run(log):
    """Bench verdict, changed instances and each variant's counts of one run."""
    run = {"name": Path(log).stem, "pass": False, "fail": False, "exit": None, "changes": set(),
           "cycles": None, "variants": {}}
    last = ""
    for line in Path(log).read_text(errors="replace").splitlines():
        fields = line.split()
        if not line.startswith(("SURVIVOR", "  reference", "  variant", "- ")):
            last = line
        if "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line:
            run["fail"] = True
        elif line.startswith("SURVIVOR ARGS "):
            run["name"] = ",".join(argument.lstrip("+") for argument in fields[2:])
        elif line.startswith("SURVIVOR CHANGE "):
            run["changes"].add(fields[2])
        elif line.startswith("SURVIVOR CYCLES "):
            run["cycles"] = int(fields[2])
        elif line.startswith("SURVIVOR SAMPLES "):
            run["variants"][fields[2]] = (int(fields[3]), int(fields[5]))
        elif line.startswith("SURVIVOR EXIT "):
            run["exit"] = int(fields[2])
    run["pass"] = last.startswith("BENCH PASS")
    return run


def command_report(options):
    listing = [line.split() for line in Path(options.variants).read_text().splitlines() if line.strip()]
    runs = {}
    for log in options.logs:
        run = read_run(log)
        runs[run["name"]] = run
    failed = 0

    # Runs that cannot count
    if len(runs) != options.runs:
        print(f"SURVIVOR FAIL {len(runs)} run logs for {options.runs} bench runs ({options.kind})")
        failed += 1
    refused = set()
    for name, run in sorted(runs.items()):
        if not run["pass"] or run["fail"] or run["exit"] != 0 or run["cycles"] is None:
            print(f"SURVIVOR FAIL run {name}: the bench did not end BENCH PASS with exit 0 ({options.kind})")
            refused.add(name)
            failed += 1

    for variant, kind, level, number, *paths in listing:
        if kind != options.kind:
            continue
        differ = []
        cycles = 0
        broken = []
        for name, run in sorted(runs.items()):
            missing = [path for path in paths if path not in run["changes"]]
            if missing or variant not in run["variants"] or name in refused:
                broken.append(name)
                continue
            samples, count = run["variants"][variant]
            if samples == 0:
                broken.append(name)
            if count:
                differ.append(name)
            cycles += run["cycles"] or 0
        if broken:
            print(f"SURVIVOR FAIL {level} {number}: a failed bench, no change or no comparison in {len(broken)} of "
                  f"{len(runs)} runs ({', '.join(broken)})")
            failed += 1
        elif kind == "stand-in" and differ:
            print(f"SURVIVOR FAIL {level} {number}: outputs differ in {len(differ)} of {len(runs)} bench runs "
                  f"({', '.join(differ)})")
            failed += 1
        elif kind == "stand-in":
            print(f"SURVIVOR PASS {level} {number}: outputs equal in every cycle of {len(runs)} bench runs "
                  f"({cycles} cycles)")
        elif differ:
            print(f"survivor bad input {level} {number}: outputs differ in {len(differ)} of {len(runs)} runs")
        else:
            print(f"SURVIVOR BAD FAIL {level} {number}: outputs equal in all {len(runs)} runs")
            failed += 1
    if not runs or not any(kind == options.kind for _, kind, *_ in listing):
        print(f"SURVIVOR FAIL nothing to report for {options.kind}")
        failed += 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    variants = commands.add_parser("variants")
    variants.add_argument("--table", required=True)
    variants.add_argument("--level", required=True)
    variants.add_argument("--files", required=True)
    variants.add_argument("--bench-top", required=True)
    variants.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--variants", required=True)
    report.add_argument("--kind", choices=list(KINDS), required=True)
    report.add_argument("--runs", type=int, required=True)
    report.add_argument("logs", nargs="+")
    options = parser.parse_args()
    return {"variants": command_variants, "report": command_report}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
