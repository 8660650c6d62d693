#!/usr/bin/env python3
"""Injection targets of the heartbeat monitor and fault map, from the flops that Yosys finds in one module."""

import argparse
import json
import re
import sys

# Kind of each flop by its register name, per module. A heartbeat flop of no
# known kind stops the build, so that a new flop is never left out unseen.
# The fault map's other flops (dead state copies, port_marked) are not targets.
KINDS = {
    "noc_heartbeat": [
        ("KIND_COUNT", re.compile(r"^count$")),
        ("KIND_PARITY", re.compile(r"^count_parity$")),
        ("KIND_PIN", re.compile(r"^heartbeat_\w+$")),
    ],
    "noc_fault_map": [
        ("KIND_COUNT", re.compile(r"^g_direction\[(\d)\]\.count$")),
        ("KIND_PARITY", re.compile(r"^g_direction\[(\d)\]\.count_parity$")),
    ],
}
STRICT = {"noc_heartbeat": True, "noc_fault_map": False}


def flop_bits(design, module):
    cells = design["modules"][module]["cells"]
    netnames = design["modules"][module]["netnames"]
    named = [(name, net) for name, net in netnames.items() if not net["hide_name"]]
    bits = []
    for cell_name, cell in sorted(cells.items()):
        if "dff" not in cell["type"]:
            continue
        q = cell["connections"]["Q"]
        matches = [name for name, net in named if net["bits"] == q]
        if not matches:
            sys.exit(f"flops.py: flop {cell_name} of {module} drives no register of its own name")
        name = sorted(matches)[0]
        offset = netnames[name].get("offset", 0)
        for index in range(len(q)):
            bits.append((name, index + offset, len(q)))
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("--module", required=True, choices=sorted(KINDS))
    parser.add_argument("--instance", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)

    targets = []
    skipped = []
    for name, bit, width in flop_bits(design, args.module):
        for kind, pattern in KINDS[args.module]:
            match = pattern.match(name)
            if match:
                direction = int(match.group(1)) if match.groups() else 0
                reference = f"{name}[{bit}]" if width > 1 else name
                targets.append((kind, direction, reference))
                break
        else:
            if STRICT[args.module]:
                sys.exit(f"flops.py: flop {name} of {args.module} has no kind")
            skipped.append(f"{name}[{bit}]")

    pins = sum(1 for kind, _, _ in targets if kind == "KIND_PIN")
    lines = [f"localparam integer FLOP_COUNT = {len(targets)};",
             f"localparam integer PIN_REGISTERS = {pins};", ""]

    lines.append("function automatic integer flop_kind(input integer index);")
    lines.append("    case (index)")
    lines += [f"        {index}: flop_kind = {kind};" for index, (kind, _, _) in enumerate(targets)]
    lines.append("        default: flop_kind = -1;")
    lines += ["    endcase", "endfunction", ""]

    lines.append("function automatic integer flop_direction(input integer index);")
    lines.append("    case (index)")
    lines += [f"        {index}: flop_direction = {direction};" for index, (_, direction, _) in enumerate(targets)]
    lines.append("        default: flop_direction = -1;")
    lines += ["    endcase", "endfunction", ""]

    lines.append("function automatic string flop_name(input integer index);")
    lines.append("    case (index)")
    lines += [f'        {index}: flop_name = "{reference}";' for index, (_, _, reference) in enumerate(targets)]
    lines.append('        default: flop_name = "none";')
    lines += ["    endcase", "endfunction", ""]

    # Bit of the count that a target is, or -1 for a parity or pin flop
    lines.append("function automatic integer flop_count_bit(input integer index);")
    lines.append("    case (index)")
    for index, (kind, _, reference) in enumerate(targets):
        if kind == "KIND_COUNT":
            bit = re.search(r"\[(\d+)\]$", reference)
            lines.append(f"        {index}: flop_count_bit = {bit.group(1) if bit else 0};")
    lines.append("        default: flop_count_bit = -1;")
    lines += ["    endcase", "endfunction", ""]

    lines.append("task automatic flip(input integer index);")
    lines.append("    case (index)")
    lines += [f"        {index}: {args.instance}.{reference} = ~{args.instance}.{reference};"
              for index, (_, _, reference) in enumerate(targets)]
    lines.append("        default: $fatal(1, \"no flop %0d\", index);")
    lines += ["    endcase", "endtask"]

    with open(args.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.list, "w") as handle:
        for kind, direction, reference in targets:
            handle.write(f"{kind} {direction} {reference}\n")
        for name in skipped:
            handle.write(f"skipped 0 {name}\n")


if __name__ == "__main__":
    main()
