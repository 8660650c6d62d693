#!/usr/bin/env python3
"""Wire resistance and capacitance by routing layer, fitted to a routed level's extraction.

Reads the routed DEF (wire length by layer and via count of each signal net)
and the sign-off SPEF of the same database (each net's total capacitance and
the sum of its resistors), fits per-layer values by least squares over every
net of at least --min-length um, and writes them as OpenROAD commands
(set_layer_rc for Metal2 to Metal5 and the vias, set_wire_rc for the
placement estimate). The placement estimate takes the length-weighted values
of the nets longer than --long um, which are the ones that repair buffers.
The fit reads a SPEF whose capacitance scale is 1; each --corner names a
corner and the sign-off SPEF of that corner, whose C_UNIT scale (1.12 at the
slow corner, for example) multiplies the capacitance written for it.
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Wire length (um) by layer and via count of each routed net."""
    lengths, vias = {}, {}
    net = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.strip()
            if words.startswith("- "):
                net = words.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS + ["Metal1", "TopMetal1", "TopMetal2"], 0.0)
                vias[net] = 0
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", words)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            if "RECT" in rest:
                continue
            points = POINT.findall(rest)
            if POINT.sub("", rest).replace(";", "").strip():
                vias[net] += 1
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x0, y0 = float(x0), float(y0)
                x1 = x0 if x1 == "*" else float(x1)
                y1 = y0 if y1 == "*" else float(y1)
                if layer not in lengths[net]:
                    sys.exit(f"layer_rc_fit: net {net} has wire on unknown layer {layer}")
                lengths[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    if not lengths:
        sys.exit(f"layer_rc_fit: no routed nets in {path}")
    return lengths, vias


def read_spef(path):
    """Total capacitance (fF, before the file's C_UNIT scale) and resistor sum (ohm) of each net."""
    names, caps, ohms = {}, {}, {}
    net = None
    section = None
    c_unit = r_unit = None
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1])
            elif line.startswith("*R_UNIT"):
                r_unit = line.split()[2]
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                net = names.get(index, index).replace("\\", "")
                caps[net] = float(total) * 1000.0
                ohms[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    ohms[net] += float(words[3])
            elif net is None and re.match(r"\*\d+ ", line):
                index, name = line.split()[:2]
                names[index] = name
    if c_unit is None or r_unit is None or not caps:
        sys.exit(f"layer_rc_fit: {path} has no C_UNIT, R_UNIT or nets")
    if r_unit.upper() != "OHM":
        sys.exit(f"layer_rc_fit: {path} has R_UNIT {r_unit}, ohm expected")
    return caps, ohms, c_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--run", required=True, help="run that made both files, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--long", type=float, default=500.0)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SPEF")
    args = parser.parse_args()

    lengths, vias = read_def(args.def_file)
    caps, ohms, c_unit = read_spef(args.spef_file)
    if c_unit != 1.0:
        sys.exit(f"layer_rc_fit: {args.spef_file} has a capacitance scale of {c_unit}, 1 expected")
    corners = []
    for entry in args.corner:
        name, _, path = entry.partition("=")
        scale = None
        with open(path) as text:
            for line in text:
                if line.startswith("*C_UNIT"):
                    scale = float(line.split()[1])
                    break
        if not name or scale is None:
            sys.exit(f"layer_rc_fit: no corner name or no C_UNIT in --corner {entry}")
        corners.append((name, scale, path))
    rows, cap, res, total = [], [], [], []
    for net, by_layer in lengths.items():
        length = sum(by_layer[layer] for layer in LAYERS)
        if net not in caps or length < args.min_length:
            continue
        if by_layer["Metal1"] + by_layer["TopMetal1"] + by_layer["TopMetal2"] > 0.05 * length:
            continue
        rows.append([by_layer[layer] for layer in LAYERS] + [vias[net]])
        cap.append(caps[net])
        res.append(ohms[net])
        total.append(length)
    if len(rows) < 100:
        sys.exit(f"layer_rc_fit: only {len(rows)} nets to fit")
    rows, cap, res, total = map(np.array, (rows, cap, res, total))
    c_fit = np.linalg.lstsq(rows, cap, rcond=None)[0]
    r_fit = np.linalg.lstsq(rows, res, rcond=None)[0]
    if (c_fit[:4] <= 0).any() or (r_fit <= 0).any():
        sys.exit(f"layer_rc_fit: a fitted value is not positive: C {c_fit}, R {r_fit}")
    c_residual = np.median(np.abs(rows @ c_fit - cap) / cap)
    r_residual = np.median(np.abs(rows @ r_fit - res) / np.maximum(res, 1e-9))

    long = total > args.long
    if long.sum() < 20:
        sys.exit(f"layer_rc_fit: only {long.sum()} nets over {args.long} um")
    long_c = (rows[long] @ c_fit).sum() / total[long].sum()
    long_r = (rows[long] @ r_fit).sum() / total[long].sum()
    share = rows[long, :4].sum(axis=0) / total[long].sum()

    lines = [
        "# Wire RC by layer, fitted to the routed extraction",
        f"# Generated by scripts/layer_rc_fit.py from run {args.run}; do not edit.",
        f"# {len(cap)} signal nets of {args.min_length:g} um or more, median fit error "
        f"{100 * c_residual:.1f}% (capacitance) and {100 * r_residual:.1f}% (resistance),",
        "# Each corner's capacitance takes the C_UNIT scale of its sign-off SPEF: "
        + ", ".join(f"{name} {scale:g}" for name, scale, _ in corners) + ".",
        f"# Nets over {args.long:g} um: {long.sum()}, length on "
        + ", ".join(f"{layer} {100 * s:.0f}%" for layer, s in zip(LAYERS, share)) + ".",
        "# Units: kohm and pF per um, kohm per cut.",
    ]
    for name, scale, _ in corners:
        for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit):
            lines.append(f"set_layer_rc -corner {name} -layer {layer} -resistance {r_value / 1000:.4E} "
                         f"-capacitance {scale * c_value / 1000:.4E}")
        for via in VIAS:
            lines.append(f"set_layer_rc -corner {name} -via {via} -resistance {r_fit[4] / 1000:.4E}")
        lines.append(f"set_wire_rc -corner {name} -signal -resistance {long_r / 1000:.4E} "
                     f"-capacitance {scale * long_c / 1000:.4E}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
