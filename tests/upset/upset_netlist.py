#!/usr/bin/env python3
"""Structure check, injection targets and trace comparison for the triplicated registers of the router netlist."""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
MODULE = re.compile(r"^module\s+(\S+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")

# Class of each triplicated register, by the name of its copies
CLASSES = [
    ("buffer marks", r"\.u_marks\b"),
    ("ready and unusable flags", r"\.u_flags\b"),
    ("buffer pointers and counts", r"\.u_state\b"),
    ("buffer front entry", r"\.u_front\b"),
    ("buffer read select", r"\.u_read\b|\.u_read_slot\b"),
    ("credit pulses", r"u_input\.(?:g_c\w+\[\d\]\.)?u_credit\b"),
    ("port up and ready", r"\.u_port\b"),
    ("E1 control", r"\.u_e1\b"),
    ("lookup E2 and E3 control", r"\.u_e[23]\b"),
    ("E6 control", r"\.u_control\b"),
    ("credit counters", r"\.u_credits\b|\.u_available\b"),
    ("arbiter pointers", r"u_allocator\..*u_pointers\b"),
    ("grants", r"u_allocator\.(?:g_copy\[\d\]\.)?u_grant\b"),
    ("output ownership", r"u_allocator\.(?:g_copy\[\d\]\.)?u_busy\b"),
    ("packet state", r"u_allocator\..*u_packet\b"),
    ("dead masks", r"g_fault\b|u_fault\b"),
    ("table access control", r"u_maintenance\."),
    ("BIST mode", r"u_bist\."),
]


def class_of(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def split_bits(expression, widths):
    """Bits of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        if re.match(r"^\d+'[bh]", part):
            bits.append("const:" + part)
            continue
        # An escaped name ends at white space, so "\\a[0] " is a whole net and "\\a [0]" a bit of it
        if part.startswith("\\"):
            tokens = part.split()
            name = tokens[0]
            selected = len(tokens) > 1
        else:
            name = re.sub(r"\[\d+\]$", "", part)
            selected = name != part
        if name in widths and not selected:
            high, low = widths[name]
            gap = " " if name.startswith("\\") else ""
            bits.extend(f"{name}{gap}[{i}]" for i in range(high, low - 1, -1))
        else:
            bits.append(part if part.startswith("\\") else part.replace(" ", ""))
    return bits


def read_netlist(path, top):
    modules = {}
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = MODULE.match(line)
        if match:
            current = {"name": match.group(1), "widths": {}, "instances": [], "ports": {}}
            modules[current["name"]] = current
            index += 1
            continue
        if current is None:
            index += 1
            continue
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name = match.groups()
            if high is not None:
                current["widths"][name] = (int(high), int(low))
            if kind != "wire":
                current["ports"][name] = 1 if high is None else abs(int(high) - int(low)) + 1
            index += 1
            continue
        match = INSTANCE.match(line)
        if match:
            cell, name = match.groups()
            pins = {}
            index += 1
            while index < len(lines) and not lines[index].strip().startswith(");"):
                pin = CONNECTION.match(lines[index])
                if pin:
                    pins[pin.group(1)] = pin.group(2)
                index += 1
            current["instances"].append({"cell": cell, "name": name.lstrip("\\"), "pins": pins})
        index += 1
    if top not in modules:
        sys.exit(f"UPSET FAIL module {top} not found in {path}")
    return modules


def registers(modules, top):
    """Voters of the top module whose inputs come from noc_tmr_copy outputs."""
    body = modules[top]
    widths = body["widths"]
    copies = {}
    driver = {}
    for instance in body["instances"]:
        if "noc_tmr_copy" in instance["cell"]:
            definition = modules.get(instance["cell"])
            flops = 0
            width = 0
            if definition is not None:
                flops = sum(1 for cell in definition["instances"] if FLOP.match(cell["cell"]))
                width = definition["ports"].get("q", 0)
            bits = split_bits(instance["pins"].get("q", ""), widths)
            copies[instance["name"]] = {"flops": flops, "width": width, "bits": bits, "voter": None}
            for position, net in enumerate(bits):
                driver[net] = (instance["name"], position)
    groups = []
    logic_voters = []
    for instance in body["instances"]:
        if "noc_vote" not in instance["cell"]:
            continue
        sides = [split_bits(instance["pins"].get(pin, ""), widths) for pin in ("a", "b", "c")]
        sources = [sorted({driver[net][0] for net in side if net in driver}) for side in sides]
        if not any(sources):
            logic_voters.append(instance["name"])
            continue
        problems = []
        members = []
        for pin, side, source in zip("abc", sides, sources):
            if len(source) != 1 or any(net not in driver for net in side):
                problems.append(f"input {pin} is not driven by exactly one copy")
                members.append(None)
                continue
            members.append(source[0])
            if [driver[net][1] for net in side] != list(range(len(side))):
                problems.append(f"input {pin} takes the bits of {source[0]} out of order")
        named = [member for member in members if member]
        if len(set(named)) != len(named):
            problems.append("two voter inputs come from one copy")
        for member in set(named):
            copies[member]["voter"] = instance["name"]
            if copies[member]["flops"] != copies[member]["width"] or copies[member]["width"] == 0:
                problems.append(f"{member} holds {copies[member]['flops']} flops for {copies[member]['width']} bits")
        groups.append({"voter": instance["name"], "copies": members, "problems": problems,
                       "width": len(sides[0]), "class": class_of(named[0] if named else instance["name"])})
    return copies, groups, logic_voters


def command_check(options):
    modules = read_netlist(options.netlist, options.top)
    copies, groups, logic_voters = registers(modules, options.top)
    with open(options.expected) as handle:
        expected = {line.strip().split("/", 1)[-1] for line in handle if line.strip()}
    failures = []
    for name in sorted(expected - set(copies)):
        failures.append(f"copy {name} of the RTL is missing from the netlist")
    for name in sorted(set(copies) - expected):
        failures.append(f"copy {name} of the netlist is not in the RTL")
    for name, copy in sorted(copies.items()):
        if copy["voter"] is None:
            failures.append(f"copy {name} feeds no voter")
    for group in groups:
        failures.extend(f"{group['voter']}: {problem}" for problem in group["problems"])

    per_class = {}
    for group in groups:
        entry = per_class.setdefault(group["class"], [0, 0, 0])
        entry[0] += 1
        entry[1] += 3
        entry[2] += 3 * group["width"]
    lines = [f"{'class':28s} {'registers':>9s} {'copies':>7s} {'flops':>7s}"]
    for label in sorted(per_class):
        registers_count, copies_count, flops = per_class[label]
        lines.append(f"{label:28s} {registers_count:9d} {copies_count:7d} {flops:7d}")
    total_flops = sum(copy["flops"] for copy in copies.values())
    lines.append(f"{'total':28s} {len(groups):9d} {len(copies):7d} {total_flops:7d}")
    lines.append(f"RTL copies expected {len(expected)}, voters of logic (not registers): {', '.join(logic_voters) or 'none'}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("UPSET STRUCTURE " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report if len(failures) < 40 else "\n".join(lines[:len(per_class) + 3] + lines[-41:]) + "\n")
    return 1 if failures else 0


def command_targets(options):
    modules = read_netlist(options.netlist, options.top)
    copies, groups, _ = registers(modules, options.top)
    targets = []
    for group in groups:
        if group["problems"] or None in group["copies"]:
            continue
        for member in group["copies"]:
            targets.append((member, copies[member]["width"], group["class"], group["voter"]))
    labels = sorted({target[2] for target in targets})
    widest = max(target[1] for target in targets)
    path = options.path
    with open(options.include, "w") as handle:
        handle.write("// Generated from the netlist\n\n")
        handle.write(f"localparam integer TARGETS = {len(targets)};\n")
        handle.write(f"localparam integer CLASSES = {len(labels)};\n")
        handle.write(f"localparam integer WIDEST = {widest};\n\n")
        handle.write(f"reg [{widest - 1}:0] forced_first;\n")
        handle.write(f"reg [{widest - 1}:0] forced_second;\n\n")
        handle.write("task target_info(input integer target, output integer width, output integer class_index);\n")
        handle.write("    case (target)\n")
        for index, (member, width, label, voter) in enumerate(targets):
            handle.write(f"        {index}: begin width = {width}; class_index = {labels.index(label)}; end\n")
        handle.write("        default: begin width = 0; class_index = 0; end\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write(f"task target_read(input integer target, output [{widest - 1}:0] value);\n")
        handle.write("    case (target)\n")
        for index, (member, _, _, _) in enumerate(targets):
            handle.write(f"        {index}: value = {path}.\\{member} .q;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("// Icarus cannot force from an array word, so two held forces take two registers\n")
        handle.write("task target_force(input integer target, input integer slot);\n")
        handle.write("    case (target)\n")
        for index, (member, _, _, _) in enumerate(targets):
            handle.write(f"        {index}: if (slot == 0) force {path}.\\{member} .q = forced_first;\n")
            handle.write(f"            else force {path}.\\{member} .q = forced_second;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("task target_release(input integer target);\n")
        handle.write("    case (target)\n")
        for index, (member, _, _, _) in enumerate(targets):
            handle.write(f"        {index}: release {path}.\\{member} .q;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("function [8*32-1:0] class_name(input integer class_index);\n")
        handle.write("    case (class_index)\n")
        for index, label in enumerate(labels):
            handle.write(f"        {index}: class_name = \"{label}\";\n")
        handle.write("        default: class_name = \"none\";\n")
        handle.write("    endcase\nendfunction\n")
    with open(options.list, "w") as handle:
        for index, label in enumerate(labels):
            handle.write(f"class {index} {label}\n")
        for index, (member, width, label, voter) in enumerate(targets):
            handle.write(f"target {index} {member} {width} {label}\n")
    print(f"{len(targets)} targets in {len(labels)} classes")
    return 0


def command_compare(options):
    with open(options.reference) as handle:
        reference = handle.read().splitlines()
    with open(options.candidate) as handle:
        candidate = handle.read().splitlines()
    for cycle, (left, right) in enumerate(zip(reference, candidate), start=1):
        if left != right:
            print(f"UPSET TRACE FAIL {options.candidate} differs from {options.reference} at cycle {cycle}")
            print(f"  reference {left}\n  candidate {right}")
            return 1
    if len(reference) != len(candidate) or not reference:
        print(f"UPSET TRACE FAIL {len(candidate)} cycles in {options.candidate}, {len(reference)} in {options.reference}")
        return 1
    print(f"UPSET TRACE PASS {options.candidate} equals {options.reference} over {len(reference)} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("netlist")
    check.add_argument("--top", default="noc_router")
    check.add_argument("--expected", required=True)
    check.add_argument("--report", required=True)
    targets = commands.add_parser("targets")
    targets.add_argument("netlist")
    targets.add_argument("--top", default="noc_router")
    targets.add_argument("--path", default="upset_replay.dut")
    targets.add_argument("--include", required=True)
    targets.add_argument("--list", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("reference")
    compare.add_argument("candidate")
    options = parser.parse_args()
    handler = {"check": command_check, "targets": command_targets, "compare": command_compare}[options.command]
    sys.exit(handler(options))


if __name__ == "__main__":
    main()
