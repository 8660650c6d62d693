#!/usr/bin/env python3
"""Antenna values for a block's abstract, so that the antenna check and repair
at the next level up see the gates behind each input.

OpenROAD's write_abstract_lef gives a block's pins no antenna values, so a
long wire outside that ends on an input passes the outer check while the
drawn gate inside breaks the rule. flow/common/abstract_antenna.tcl runs
OpenROAD's antenna check on each input's net in the routed block and lists
the net's largest cumulative metal ratio r (over its gates and layers) with
the input pins of the cells on the net. Each input pin then gets

    ANTENNAGATEAREA g * (200 - r) / 200

where g is the smallest gate area among those cells' pins (from their LEFs),
so that a ratio of 200 on the outer wire over that area leaves r for the
block's own wire. Outputs get no values, so a level that uses the abstract
counts no diffusion at the block's outputs.

Usage: abstract_antenna.py INPUTS ABSTRACT_LEF OUT_LEF REPORT CELL_LEF...
INPUTS has one line per input: pin, r, then master/pin of each cell input
on its net.
"""

import sys

LIMIT = 200.0


def read_pins(lef_paths):
    """For each master and input pin: (smallest gate area, own metal area)."""
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        gates = []
        metal = 0.0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    gates = []
                    metal = 0.0
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gates.append(float(words[1]))
                elif pin and words[0] == "ANTENNAPARTIALMETALAREA":
                    metal += float(words[1])
                elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    if gates:
                        pins[(macro, pin)] = (min(gates), metal)
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return pins


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__.strip().splitlines()[-3])
    inputs_path, lef_in, lef_out, report_path = sys.argv[1:5]
    pins = read_pins(sys.argv[5:])

    values = {}
    rows = []
    with open(inputs_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise SystemExit(f"{inputs_path}:{number}: no ratio")
            port, ratio = words[0], float(words[1])
            gates = []
            for term in words[2:]:
                master, _, pin = term.rpartition("/")
                if (master, pin) in pins:
                    gates.append(pins[(master, pin)][0])
            if not gates:
                continue
            gate = min(gates)
            if ratio >= LIMIT:
                raise SystemExit(f"input {port}: the block's own ratio {ratio:.1f} leaves nothing of {LIMIT}")
            scaled = gate * (LIMIT - ratio) / LIMIT
            values[port] = scaled
            rows.append((ratio, port, gate, scaled))
    if not values:
        raise SystemExit(f"{inputs_path}: no input with a gate")

    out = ["# Antenna values added by flow/common/abstract_antenna.py\n"]
    pin = None
    done = 0
    with open(lef_in) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            if pin in values and words[:1] == ["PORT"]:
                indent = line[: len(line) - len(line.lstrip())]
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
                out.append(f"{indent}  ANTENNAGATEAREA {values[pin]:.6f} ;\n")
                done += 1
                pin = None
            out.append(line)
    if done != len(values):
        raise SystemExit(f"{lef_in}: {done} of {len(values)} input pins found")
    with open(lef_out, "w") as handle:
        handle.writelines(out)
    rows.sort(reverse=True)
    with open(report_path, "w") as handle:
        handle.write("# input                    gate um2   own ratio  gate area given um2\n")
        for ratio, port, gate, scaled in rows:
            handle.write(f"{port:24s} {gate:9.4f} {ratio:13.2f} {scaled:20.6f}\n")
    print(f"antenna values on {done} inputs; largest own ratio {rows[0][0]:.1f} ({rows[0][1]})")


if __name__ == "__main__":
    main()
