#!/usr/bin/env python3
"""Structure check, injection targets and trace comparison for the triplicated registers, stored route words and counter flops of a netlist."""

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

# Classes of the top's own copies
TOP_CLASSES = [
    ("reset synchronizers", r"^u_reset_\w+\."),
    ("BIST start and run state", r"^u_bist\."),
    ("fault map", r"^u_fault_map\."),
    ("mesh stage control", r"^u_mesh_\w+\."),
    ("table engine request", r"^u_table_engine\."),
    ("configuration settings", r"^u_registers\.u_(?:control|irq_enable|threshold|heartbeat_limit)\."),
    ("configuration access state", r"^u_registers\.u_state\.|^u_cfg_port\."),
]

# Two-flop synchronizers count as copies only where a voter reads them
SYNC_CELL = "noc_sync2"


def class_of(name, top="noc_router"):
    for label, pattern in (CLASSES if top == "noc_router" else TOP_CLASSES):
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
    """Voters of the top module whose inputs come from register copies."""
    body = modules[top]
    widths = body["widths"]
    copies = {}
    driver = {}
    for instance in body["instances"]:
        if "noc_tmr_copy" in instance["cell"]:
            kind, stages = "copy", 1
        elif instance["cell"] == SYNC_CELL:
            kind, stages = "sync", 2
        else:
            continue
        definition = modules.get(instance["cell"])
        flops = 0
        width = 0
        if definition is not None:
            flops = sum(1 for cell in definition["instances"] if FLOP.match(cell["cell"]))
            width = definition["ports"].get("q", 0)
        bits = split_bits(instance["pins"].get("q", ""), widths)
        copies[instance["name"]] = {"flops": flops, "width": width, "stages": stages, "kind": kind,
                                    "bits": bits, "voter": None,
                                    "clock": instance["pins"].get("clk", "").strip()}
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
            copy = copies[member]
            copy["voter"] = instance["name"]
            if copy["flops"] != copy["stages"] * copy["width"] or copy["width"] == 0:
                problems.append(f"{member} holds {copy['flops']} flops for {copy['width']} bits")
        if len({copies[member]["clock"] for member in named}) > 1:
            problems.append("the copies have different clocks")
        groups.append({"voter": instance["name"], "copies": members, "problems": problems,
                       "width": len(sides[0]),
                       "class": class_of(named[0] if named else instance["name"], top)})

    # A synchronizer that no voter reads is a plain one, not a copy
    for name in [name for name, copy in copies.items() if copy["kind"] == "sync" and copy["voter"] is None]:
        del copies[name]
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
        entry[2] += sum(copies[member]["flops"] for member in group["copies"] if member in copies)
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
    clocks = dict(entry.split("=", 1) for entry in options.clocks.split(","))
    clock_names = list(clocks)
    targets = []
    register = -1
    for group in groups:
        if group["problems"] or None in group["copies"]:
            continue
        register += 1
        # A synchronizer copy is hit in its output flop and, as a second
        # register, in its first stage
        stages = [("q", "")]
        if copies[group["copies"][0]]["kind"] == "sync":
            stages.append(("meta", " first stage"))
        for signal, suffix in stages:
            for member in group["copies"]:
                clock = copies[member]["clock"]
                if clock not in clocks:
                    sys.exit(f"UPSET FAIL {member} is clocked by {clock}, which is not among {', '.join(clocks)}")
                targets.append((member, copies[member]["width"], group["class"] + suffix, signal,
                                clock_names.index(clock), register))
    if not targets:
        sys.exit(f"UPSET FAIL no triplicated register found in {options.netlist}")
    labels = sorted({target[2] for target in targets})
    widest = max(target[1] for target in targets)
    path = options.path
    with open(options.include, "w") as handle:
        handle.write("// Generated from the netlist\n\n")
        handle.write(f"localparam integer TARGETS = {len(targets)};\n")
        handle.write(f"localparam integer CLASSES = {len(labels)};\n")
        handle.write(f"localparam integer WIDEST = {widest};\n")
        handle.write(f"localparam integer REGISTERS = {register + 1};\n")
        handle.write(f"localparam integer CLOCKS = {len(clock_names)};\n\n")
        handle.write(f"`define UPSET_MAIN_CLOCK {clocks[clock_names[0]]}\n\n")
        handle.write("integer edges [0:CLOCKS-1];\n\n")
        for index, name in enumerate(clock_names):
            handle.write(f"initial edges[{index}] = 0;\n")
            handle.write(f"always @(posedge {clocks[name]}) edges[{index}] = edges[{index}] + 1;\n")
        handle.write("\n")
        handle.write(f"reg [{widest - 1}:0] forced_first;\n")
        handle.write(f"reg [{widest - 1}:0] forced_second;\n\n")
        handle.write("task target_info(input integer target, output integer width, output integer class_index);\n")
        handle.write("    case (target)\n")
        for index, (member, width, label, _, _, _) in enumerate(targets):
            handle.write(f"        {index}: begin width = {width}; class_index = {labels.index(label)}; end\n")
        handle.write("        default: begin width = 0; class_index = 0; end\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("// The register that a target belongs to, which a synchronizer's two stages\n")
        handle.write("// share, and the clock that it counts its spacing in\n")
        handle.write("task target_place(input integer target, output integer register_index, output integer clock_index);\n")
        handle.write("    case (target)\n")
        for index, (_, _, _, _, clock, register_index) in enumerate(targets):
            handle.write(f"        {index}: begin register_index = {register_index}; clock_index = {clock}; end\n")
        handle.write("        default: begin register_index = 0; clock_index = 0; end\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("task target_edge(input integer target);\n")
        handle.write("    case (target)\n")
        for index, (_, _, _, _, clock, _) in enumerate(targets):
            handle.write(f"        {index}: @(posedge {clocks[clock_names[clock]]});\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write(f"task target_read(input integer target, output [{widest - 1}:0] value);\n")
        handle.write("    case (target)\n")
        for index, (member, _, _, signal, _, _) in enumerate(targets):
            handle.write(f"        {index}: value = {path}.\\{member} .{signal};\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("// Icarus cannot force from an array word, so two held forces take two registers\n")
        handle.write("task target_force(input integer target, input integer slot);\n")
        handle.write("    case (target)\n")
        for index, (member, _, _, signal, _, _) in enumerate(targets):
            handle.write(f"        {index}: if (slot == 0) force {path}.\\{member} .{signal} = forced_first;\n")
            handle.write(f"            else force {path}.\\{member} .{signal} = forced_second;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("task target_release(input integer target);\n")
        handle.write("    case (target)\n")
        for index, (member, _, _, signal, _, _) in enumerate(targets):
            handle.write(f"        {index}: release {path}.\\{member} .{signal};\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("function [8*40-1:0] class_name(input integer class_index);\n")
        handle.write("    case (class_index)\n")
        for index, label in enumerate(labels):
            handle.write(f"        {index}: class_name = \"{label}\";\n")
        handle.write("        default: class_name = \"none\";\n")
        handle.write("    endcase\nendfunction\n")
    with open(options.list, "w") as handle:
        for index, label in enumerate(labels):
            handle.write(f"class {index} {label}\n")
        for index, (member, width, label, signal, clock, _) in enumerate(targets):
            handle.write(f"target {index} {member}.{signal} {width} {clock_names[clock]} {label}\n")
    print(f"{len(targets)} targets in {len(labels)} classes")
    return 0


# Stored route words: the five buffer entries of each VC and the front copy
ROUTE_FLOP = re.compile(r"^g_port\[(\d)\]\.u_input\.g_vc\[(\d)\]\.(?:u_buffer\.g_entry\[(\d)\]\.route|front_word)\[(\d+)\]\$")


def command_routes(options):
    modules = read_netlist(options.netlist, options.top)
    body = modules[options.top]
    names = {instance["name"]: instance for instance in body["instances"]}
    depth = options.depth
    front = depth
    words = {}
    for instance in body["instances"]:
        match = ROUTE_FLOP.match(instance["name"])
        if not match or not FLOP.match(instance["cell"]):
            continue
        port, vc, entry, bit = match.groups()
        slot = front if entry is None else int(entry)
        word = words.setdefault((int(port), int(vc), slot), {"bits": {}, "clock": set()})
        word["bits"][int(bit)] = instance["pins"]["Q"].strip()
        word["clock"].add(instance["pins"]["CLK"].strip())

    failures = []
    order = [(port, vc, slot) for port in range(5) for vc in range(2) for slot in range(depth + 1)]
    for key in order:
        word = words.get(key)
        if word is None or sorted(word["bits"]) != list(range(16)):
            failures.append(f"route word {key} does not have 16 flops")
        elif len(word["clock"]) != 1:
            failures.append(f"route word {key} has {len(word['clock'])} clocks")

    # Copies that tell whether a word holds a waiting head
    def vc_copies(port, vc, register):
        return [f"g_port[{port}].u_input.g_vc[{vc}].g_copy[{k}].{register}" for k in range(3)]

    def entry_copies(port, vc, entry, register):
        return [f"g_port[{port}].u_input.g_vc[{vc}].u_buffer.g_entry[{entry}].{register}.u_copy_{k}" for k in "abc"]

    count_width = 2 if depth <= 3 else 3 if depth <= 7 else 4
    state_width = 3 * depth + 2 * count_width + 2
    needed = []
    for port in range(5):
        for vc in range(2):
            needed += vc_copies(port, vc, "u_state") + vc_copies(port, vc, "u_front")
            for entry in range(depth):
                needed += entry_copies(port, vc, entry, "u_flags") + entry_copies(port, vc, entry, "u_marks")
    for name in needed:
        if name not in names:
            failures.append(f"copy {name} is missing")
    if failures:
        for failure in failures[:40]:
            print(f"UPSET FAIL {failure}")
        return 1
    state_cell = modules.get(names[vc_copies(0, 0, "u_state")[0]]["cell"])
    if state_cell is None or state_cell["ports"].get("q") != state_width:
        print(f"UPSET FAIL the VC state copy is not {state_width} bits wide, so DEPTH is not {depth}")
        return 1

    path = options.path
    count = len(order)

    def vote(copies, signal="q"):
        a, b, c = (f"{path}.\\{copy} .{signal}" for copy in copies)
        return f"({a} & {b}) | ({a} & {c}) | ({b} & {c})"

    with open(options.include, "w") as handle:
        handle.write("// Generated from the netlist\n\n")
        handle.write(f"localparam integer WORDS = {count};\n")
        handle.write(f"localparam integer DEPTH = {depth};\n")
        handle.write(f"localparam integer STATE_WIDTH = {state_width};\n")
        handle.write(f"localparam integer COUNT_WIDTH = {count_width};\n\n")
        handle.write(f"reg [{count - 1}:0] held;\n\n")

        handle.write("task word_read(input integer word, output [15:0] value);\n    case (word)\n")
        for index, key in enumerate(order):
            bits = ", ".join(f"{path}.{words[key]['bits'][bit]} " for bit in range(15, -1, -1))
            handle.write(f"        {index}: value = {{{bits}}};\n")
        handle.write("    endcase\nendtask\n\n")

        handle.write("task word_force(input integer word, input integer bit_index, input value);\n    case (word * 16 + bit_index)\n")
        for index, key in enumerate(order):
            for bit in range(16):
                net = f"{path}.{words[key]['bits'][bit]} "
                handle.write(f"        {16 * index + bit}: if (value) force {net} = 1'b1; else force {net} = 1'b0;\n")
        handle.write("    endcase\nendtask\n\n")

        handle.write("task word_release(input integer word);\n    case (word)\n")
        for index, key in enumerate(order):
            handle.write(f"        {index}: begin\n")
            for bit in range(16):
                handle.write(f"            release {path}.{words[key]['bits'][bit]} ;\n")
            handle.write("        end\n")
        handle.write("    endcase\nendtask\n\n")

        handle.write("// A forced word is let go after the next edge of its own flops, which\n")
        handle.write("// load a new entry there or, for the front copy, the corrected word\n")
        for index, key in enumerate(order):
            clock = next(iter(words[key]["clock"]))
            handle.write(f"always @(posedge {path}.{clock} ) if (held[{index}]) begin #1; word_release({index}); "
                         f"held[{index}] = 1'b0; end\n")
        handle.write("\n")

        handle.write(f"task vc_read(input integer vc_index, output [{state_width - 1}:0] state, output [6:0] front);\n")
        handle.write("    case (vc_index)\n")
        for port in range(5):
            for vc in range(2):
                handle.write(f"        {2 * port + vc}: begin\n")
                handle.write(f"            state = {vote(vc_copies(port, vc, 'u_state'))};\n")
                handle.write(f"            front = {vote(vc_copies(port, vc, 'u_front'))};\n")
                handle.write("        end\n")
        handle.write("    endcase\nendtask\n\n")

        handle.write("task entry_read(input integer vc_index, input integer entry, output [2:0] marks, output [1:0] flags);\n")
        handle.write(f"    case (vc_index * {depth} + entry)\n")
        for port in range(5):
            for vc in range(2):
                for entry in range(depth):
                    handle.write(f"        {(2 * port + vc) * depth + entry}: begin\n")
                    handle.write(f"            marks = {vote(entry_copies(port, vc, entry, 'u_marks'))};\n")
                    handle.write(f"            flags = {vote(entry_copies(port, vc, entry, 'u_flags'))};\n")
                    handle.write("        end\n")
        handle.write("    endcase\nendtask\n")
    print(f"{count} route words of 16 bits in {options.netlist}")
    return 0


# Output bits of upset_pins.vh that flag a discarded packet (event_discard)
DISCARD_LOW = 9
DISCARD_WIDTH = 5


def command_flagged(options):
    """A double upset must change the outputs and be counted as a discard at its own input."""
    with open(options.log) as handle:
        upset = next((ROUTE_UPSET.match(line) for line in handle if ROUTE_UPSET.match(line)), None)
    if upset is None:
        print(f"UPSET FLAG FAIL {options.log} records no upset")
        return 1
    port = int(upset.group(1))
    if command_compare(options) == 0:
        print(f"UPSET FLAG FAIL {options.candidate} shows no change")
        return 1
    with open(options.reference) as handle:
        reference = handle.read().split()
    with open(options.candidate) as handle:
        candidate = handle.read().split()
    mask = (1 << DISCARD_WIDTH) - 1
    for sample, (left, right) in enumerate(zip(reference, candidate), start=1):
        before = (int(left, 16) >> DISCARD_LOW) & mask
        after = (int(right, 16) >> DISCARD_LOW) & mask
        if before != after:
            if (after & ~before) >> port & 1:
                print(f"UPSET FLAG PASS {options.candidate} counts a discard at input {PORT_NAMES[port]} "
                      f"in sample {sample}, where the upset entry was")
                return 0
            break
    print(f"UPSET FLAG FAIL {options.candidate} counts no discard at input {PORT_NAMES[port]} first")
    return 1


# Router output layout of upset_pins.vh: five ports of 47 bits above 51 bits of
# service pins
PORT_NAMES = ["core0", "core1", "link", "meshx", "meshy"]
PORT_BITS = 47
SERVICE_BITS = 51


def deliveries(path):
    """What the router handed out, with the cycle of each item left out."""
    packets = {port: [] for port in PORT_NAMES}
    open_packets = {}
    credits = {}
    events = [0] * 20
    service = []
    with open(path) as handle:
        for line in handle:
            value = int(line.strip(), 16)
            for index, port in enumerate(PORT_NAMES):
                group = (value >> (SERVICE_BITS + (4 - index) * PORT_BITS)) & ((1 << PORT_BITS) - 1)
                for vc in range(2):
                    credits[(port, vc)] = credits.get((port, vc), 0) + ((group >> (45 + vc)) & 1)
                if (group >> 44) & 1:
                    vc = (group >> 43) & 1
                    flit = ((group >> 42) & 1, (group >> 41) & 1, (group >> 40) & 1, (group >> 1) & ((1 << 39) - 1))
                    if flit[0]:
                        open_packets[(port, vc)] = []
                    open_packets.setdefault((port, vc), []).append(flit)
                    if flit[1]:
                        packets[port].append((vc, tuple(open_packets.pop((port, vc)))))
            for bit in range(20):
                events[bit] += (value >> (4 + bit)) & 1
            if (value >> 50) & 1:
                service.append((value >> 34) & 0xFFFF)
    return packets, credits, events, service


def command_delivered(options):
    """Same packets at the same ports, same credits and events, in any cycle."""
    reference = deliveries(options.reference)
    candidate = deliveries(options.candidate)
    failures = []
    for port in PORT_NAMES:
        left = sorted(reference[0][port])
        right = sorted(candidate[0][port])
        if left != right:
            failures.append(f"{port}: {len(right)} packets against {len(left)}, or other contents")
    if reference[1] != candidate[1]:
        failures.append("credit pulses differ")
    if reference[2] != candidate[2]:
        failures.append(f"event pulses differ: {reference[2]} against {candidate[2]}")
    if reference[3] != candidate[3]:
        failures.append("table reads differ")
    total = sum(len(reference[0][port]) for port in PORT_NAMES)
    for failure in failures:
        print(f"UPSET DELIVERY FAIL {failure}")
    if failures:
        return 1
    print(f"UPSET DELIVERY PASS {options.candidate} hands out the {total} packets of {options.reference} "
          f"at the same ports, with the same credits and events")
    return 0


ROUTE_UPSET = re.compile(r"^cycle \d+ port (\d) vc (\d) (?:entry (\d)|front) bit (\d+)")


def command_coverage(options):
    """Route bits flipped over several runs together."""
    hit = set()
    for path in options.logs:
        with open(path) as handle:
            for line in handle:
                match = ROUTE_UPSET.match(line)
                if match:
                    port, vc, entry, bit = match.groups()
                    hit.add((int(port), int(vc), "front" if entry is None else int(entry), int(bit)))
    front = sum(1 for key in hit if key[2] == "front")
    entries = len(hit) - front
    print(f"UPSET ROUTE COVERAGE buffer entries {entries} of {10 * options.depth * 16} bits, "
          f"front copies {front} of 160 bits, over {len(options.logs)} runs")
    for port in range(5):
        counts = [sum(1 for key in hit if key[:2] == (port, vc) and key[2] != "front") for vc in range(2)]
        print(f"  {PORT_NAMES[port]:6s} buffer bits hit, VC0 {counts[0]} and VC1 {counts[1]} of {16 * options.depth} each")
    return 0


def read_trace(path):
    """Trace lines, with the edges of two clocks at one time in a fixed order."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines and len(lines[0].split()) == 3:
        lines.sort(key=lambda line: (int(line.split()[1]), line.split()[0]))
    return lines


def command_compare(options):
    reference = read_trace(options.reference)
    candidate = read_trace(options.candidate)
    for sample, (left, right) in enumerate(zip(reference, candidate), start=1):
        if left != right:
            print(f"UPSET TRACE FAIL {options.candidate} differs from {options.reference} at sample {sample}")
            print(f"  reference {left}\n  candidate {right}")
            return 1
    if len(reference) != len(candidate) or not reference:
        print(f"UPSET TRACE FAIL {len(candidate)} samples in {options.candidate}, {len(reference)} in {options.reference}")
        return 1
    print(f"UPSET TRACE PASS {options.candidate} equals {options.reference} over {len(reference)} samples")
    return 0


# Link error and heartbeat counts of the top, with their parity bits and the
# heartbeat pin registers
COUNTER_FLOP = re.compile(r"^(?:u_fault_map\.g_direction\[(\d+)\]\.(count\[\d+\]|count_parity)"
                          r"|g_heartbeat\[(\d+)\]\.u_monitor\.(count\[\d+\]|count_parity|heartbeat_q|heartbeat_last"
                          r"|heartbeat_earlier))"
                          r"(?:\$\S*)?$")
COUNTER_CLASSES = [
    ("link error counts", 64),
    ("link error parity", 8),
    ("heartbeat counts", 288),
    ("heartbeat parity", 12),
    ("heartbeat pin registers", 24),
]
# The patched monitor samples its pin through a third register
PATCHED_PIN_REGISTERS = 36
MONITORS = 12


def counter_class(direction, heartbeat, field):
    if direction is not None:
        return "link error parity" if field == "count_parity" else "link error counts"
    if field == "count_parity":
        return "heartbeat parity"
    if field.startswith("heartbeat_"):
        return "heartbeat pin registers"
    return "heartbeat counts"


def command_counters(options):
    modules = read_netlist(options.netlist, options.top)
    body = modules[options.top]
    targets = []
    pins = {}
    for instance in body["instances"]:
        match = COUNTER_FLOP.match(instance["name"])
        if not match or not FLOP.match(instance["cell"]):
            continue
        direction, direction_field, heartbeat, heartbeat_field = match.groups()
        field = direction_field or heartbeat_field
        label = counter_class(direction, heartbeat, field)
        net = instance["pins"].get("Q", "").strip()
        if not net:
            sys.exit(f"UPSET FAIL flop {instance['name']} has no Q net")
        monitor = -1 if heartbeat is None else int(heartbeat)
        name = re.sub(r"\$\S*$", "", instance["name"])
        targets.append((name, label, monitor, net))
        if field.startswith("heartbeat_"):
            pins[(monitor, field)] = net

    # Parity flops are required only where the netlist must have them
    failures = []
    for label, count in COUNTER_CLASSES:
        found = sum(1 for target in targets if target[1] == label)
        wanted = count if options.parity or "parity" not in label else 0
        if options.parity and label == "heartbeat pin registers":
            wanted = PATCHED_PIN_REGISTERS
        if found != wanted:
            failures.append(f"{found} flops of class {label}, expected {wanted}")
    pin_fields = ("heartbeat_q", "heartbeat_last") + (("heartbeat_earlier",) if options.parity else ())
    for monitor in range(MONITORS):
        for field in pin_fields:
            if (monitor, field) not in pins:
                failures.append(f"monitor {monitor} has no {field} flop")
    if failures:
        for failure in failures:
            print(f"UPSET FAIL {failure}")
        return 1

    labels = [label for label, _ in COUNTER_CLASSES if any(target[1] == label for target in targets)]
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    targets.sort(key=lambda target: (labels.index(target[1]), natural(target[0])))
    path = options.path
    with open(options.include, "w") as handle:
        handle.write("// Generated from the netlist\n\n")
        handle.write(f"localparam integer TARGETS = {len(targets)};\n")
        handle.write(f"localparam integer CLASSES = {len(labels)};\n")
        handle.write(f"localparam integer PIN_CLASS = {labels.index('heartbeat pin registers')};\n\n")
        handle.write(f"`define UPSET_MAIN_CLOCK {options.clock}\n\n")
        handle.write("task target_info(input integer target, output integer class_index, output integer monitor);\n")
        handle.write("    case (target)\n")
        for index, (_, label, monitor, _) in enumerate(targets):
            handle.write(f"        {index}: begin class_index = {labels.index(label)}; monitor = {monitor}; end\n")
        handle.write("        default: begin class_index = 0; monitor = -1; end\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("task target_read(input integer target, output value);\n    case (target)\n")
        for index, (_, _, _, net) in enumerate(targets):
            handle.write(f"        {index}: value = {path}.{net} ;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("task target_force(input integer target, input value);\n    case (target)\n")
        for index, (_, _, _, net) in enumerate(targets):
            handle.write(f"        {index}: if (value) force {path}.{net}  = 1'b1; else force {path}.{net}  = 1'b0;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("task target_release(input integer target);\n    case (target)\n")
        for index, (_, _, _, net) in enumerate(targets):
            handle.write(f"        {index}: release {path}.{net} ;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("// A toggle is being detected while neighbouring pin registers differ\n")
        handle.write("task monitor_toggled(input integer monitor, output toggled);\n    case (monitor)\n")
        for monitor in range(MONITORS):
            first = f"{path}.{pins[(monitor, 'heartbeat_q')]} "
            second = f"{path}.{pins[(monitor, 'heartbeat_last')]} "
            if (monitor, "heartbeat_earlier") in pins:
                third = f"{path}.{pins[(monitor, 'heartbeat_earlier')]} "
                handle.write(f"        {monitor}: toggled = ({first} ^ {second}) | ({second} ^ {third});\n")
            else:
                handle.write(f"        {monitor}: toggled = {first} ^ {second};\n")
        handle.write("        default: toggled = 1'b0;\n")
        handle.write("    endcase\nendtask\n\n")
        handle.write("function [8*32-1:0] class_name(input integer class_index);\n    case (class_index)\n")
        for index, label in enumerate(labels):
            handle.write(f"        {index}: class_name = \"{label}\";\n")
        handle.write("        default: class_name = \"none\";\n")
        handle.write("    endcase\nendfunction\n\n")
        handle.write("function [8*64-1:0] target_name(input integer target);\n    case (target)\n")
        for index, (name, _, _, _) in enumerate(targets):
            handle.write(f"        {index}: target_name = \"{name}\";\n")
        handle.write("        default: target_name = \"none\";\n")
        handle.write("    endcase\nendfunction\n")
    with open(options.list, "w") as handle:
        for index, label in enumerate(labels):
            handle.write(f"class {index} {label} {sum(1 for target in targets if target[1] == label)}\n")
        for index, (name, label, monitor, net) in enumerate(targets):
            handle.write(f"target {index} {name} {net} {label}\n")
    print(f"{len(targets)} counter flops in {len(labels)} classes")
    return 0


# Top output layout of upset_top_pins.vh: twelve ports of 47 bits, each ending
# in ready, above 39 bits of configuration and scan pins
TOP_PORT_NAMES = [f"core{k}" for k in range(8)] + [f"link{k}" for k in range(4)]
TOP_PORT_BITS = 47
TOP_SERVICE_BITS = 39
COUNTER_UPSET = re.compile(r"^cycle (\d+) time (\d+) ns target \d+ (\S+)")


def command_died(options):
    """Ports whose ready falls in the candidate while it stays high in the reference, the first one named
    with the last upset before it."""
    reference = [line.split() for line in read_trace(options.reference) if line.startswith("n ")]
    candidate = [line.split() for line in read_trace(options.candidate) if line.startswith("n ")]
    first_fall = {}
    for edge, (left, right) in enumerate(zip(reference, candidate), start=1):
        if left[2] == right[2]:
            continue
        before = int(left[2], 16)
        after = int(right[2], 16)
        for index, name in enumerate(TOP_PORT_NAMES):
            bit = TOP_SERVICE_BITS + (11 - index) * TOP_PORT_BITS
            if name not in first_fall and (before >> bit) & 1 and not (after >> bit) & 1:
                first_fall[name] = (edge, int(left[1]) // 1000)
    if not first_fall:
        print(f"UPSET DIED NONE no ready pin falls in {options.candidate} where it stays high in {options.reference}")
        return 1

    name, (edge, time_ns) = min(first_fall.items(), key=lambda item: item[1])
    print(f"UPSET DIED {name} ready fell first, at {time_ns} ns (clk_noc edge {edge}), where the clean replay "
          f"keeps it high")
    last = None
    with open(options.log) as handle:
        for line in handle:
            match = COUNTER_UPSET.match(line)
            if match and int(match.group(2)) <= time_ns:
                last = line.strip()
    if last:
        print(f"  last upset before it: {last}")
    print(f"  {len(first_fall)} of {len(TOP_PORT_NAMES)} ports fell: "
          + ", ".join(f"{port} at {first_fall[port][1]} ns" for port in sorted(first_fall, key=first_fall.get)))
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
    targets.add_argument("--clocks", default="clk_noc=upset_replay.clk_noc")
    routes = commands.add_parser("routes")
    routes.add_argument("netlist")
    routes.add_argument("--top", default="noc_router")
    routes.add_argument("--path", default="upset_replay.dut")
    routes.add_argument("--depth", type=int, default=5)
    routes.add_argument("--include", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("reference")
    compare.add_argument("candidate")
    coverage = commands.add_parser("coverage")
    coverage.add_argument("logs", nargs="+")
    coverage.add_argument("--depth", type=int, default=5)
    delivered = commands.add_parser("delivered")
    delivered.add_argument("reference")
    delivered.add_argument("candidate")
    flagged = commands.add_parser("flagged")
    flagged.add_argument("reference")
    flagged.add_argument("candidate")
    flagged.add_argument("--log", required=True)
    counters = commands.add_parser("counters")
    counters.add_argument("netlist")
    counters.add_argument("--top", default="noc_top")
    counters.add_argument("--path", default="upset_top_replay.dut")
    counters.add_argument("--clock", default="upset_top_replay.clk_noc")
    counters.add_argument("--parity", action="store_true")
    counters.add_argument("--include", required=True)
    counters.add_argument("--list", required=True)
    died = commands.add_parser("died")
    died.add_argument("reference")
    died.add_argument("candidate")
    died.add_argument("--log", required=True)
    options = parser.parse_args()
    handler = {"check": command_check, "targets": command_targets, "routes": command_routes,
               "compare": command_compare, "coverage": command_coverage, "delivered": command_delivered,
               "flagged": command_flagged, "counters": command_counters, "died": command_died}[options.command]
    sys.exit(handler(options))


if __name__ == "__main__":
    main()
