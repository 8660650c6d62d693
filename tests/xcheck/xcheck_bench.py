#!/usr/bin/env python3
"""Writes a four-state reset bench for one module from its port declarations."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*[,;)]?")

# Data outputs, whose value is free while their valid is low
DATA = re.compile(r"(_tx_flit|^cfg_rdata|^mnt_rdata)$")

CLOCKS = {"clk_noc": 7.407, "clk_cfg": 40.0}
RESETS = {"rst_n": "clk_noc", "rst_noc_n": "clk_noc", "rst_cfg_n": "clk_cfg"}


def read_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+\\?" + re.escape(module) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"XCHECK FAIL module {module} not found in {path}")
    end = text.index("endmodule", start.end())
    ports = []
    seen = set()
    for line in text[start.start():end].splitlines():
        match = PORT.match(line)
        if match and match.group(4) not in seen:
            direction, high, low, name = match.groups()
            width = 1 if high is None else abs(int(high) - int(low)) + 1
            ports.append((direction, name, width))
            seen.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports = read_ports(options.source, options.top)
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    clocks = [name for _, name, _ in inputs if name in CLOCKS]
    resets = [name for _, name, _ in inputs if name in RESETS]
    if "clk_noc" not in clocks or not resets:
        sys.exit("XCHECK FAIL no clk_noc or no reset among the ports")
    control = [(name, width) for _, name, width in outputs if not DATA.search(name)]

    lines = ["`timescale 1ns / 1ps", "", "module xcheck_bench;", ""]
    for _, name, width in inputs:
        lines.append(f"    reg  [{width - 1}:0] {name};")
    for _, name, width in outputs:
        lines.append(f"    wire [{width - 1}:0] {name};")
    lines.append("")
    lines.append(f"    {options.top} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for _, name, _ in ports))
    lines.append("    );")
    lines.append("")

    lines.append("    // Clocks")
    for clock in clocks:
        lines.append(f"    initial {clock} = 1'b0;")
        lines.append(f"    always #({CLOCKS[clock] / 2:.4f}) {clock} = ~{clock};")
    lines.append("")

    lines.append("    // Inputs at defined values, peers ready, resets held from time zero")
    lines.append("    initial begin")
    for _, name, width in inputs:
        if name in CLOCKS:
            continue
        value = "1'b1" if name.endswith("_peer_ready") else f"{width}'d0"
        lines.append(f"        {name} = {value};")
    lines.append("    end")
    lines.append("")

    # Each domain is checked at the falling edges of its clock from the first
    # rising edge after its own reset is released.
    lines.append("    integer failures;")
    lines.append("    initial begin")
    lines.append("        failures = 0;")
    lines.append("        $timeformat(-9, 1, \" ns\", 10);")
    lines.append("    end")
    for reset in resets:
        clock = RESETS[reset]
        lines.append(f"    reg {reset}_acted;")
        lines.append("    initial begin")
        lines.append(f"        {reset}_acted = 1'b0;")
        lines.append(f"        repeat ({options.reset_cycles}) @(posedge {clock});")
        lines.append(f"        #1 {reset} = 1'b1;")
        lines.append(f"        @(posedge {clock});")
        lines.append(f"        {reset}_acted = 1'b1;")
        lines.append("    end")
        lines.append("")
    for reset in resets:
        clock = RESETS[reset]
        domain = [(name, width) for name, width in control
                  if (name.startswith("cfg_") or name == "cfg_irq") == (clock == "clk_cfg")]
        if not domain:
            continue
        lines.append(f"    always @(negedge {clock}) if ({reset}_acted) begin")
        for name, _ in domain:
            lines.append(f"        if (^{name} === 1'bx) begin")
            lines.append("            failures = failures + 1;")
            lines.append(f"            if (failures <= 20) $display(\"XCHECK unknown %b on {name} at %t\", {name}, $realtime);")
            lines.append("        end")
        lines.append("    end")
        lines.append("")

    period = CLOCKS["clk_noc"]
    lines.append("    initial begin")
    lines.append(f"        #({period * (options.reset_cycles + options.cycles):.3f});")
    lines.append(f"        if (failures == 0 && {' && '.join(reset + '_acted' for reset in resets)})")
    lines.append(f"            $display(\"XCHECK PASS {options.top}: {len(control)} control outputs known for {options.cycles} cycles after reset\");")
    lines.append("        else")
    lines.append(f"            $display(\"XCHECK FAIL {options.top}: %0d unknown control output samples\", failures);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{options.top}: {len(inputs)} inputs, {len(outputs)} outputs, {len(control)} checked")


if __name__ == "__main__":
    main()
