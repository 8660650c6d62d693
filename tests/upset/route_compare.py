#!/usr/bin/env python3
"""Router traces after front-copy route upsets, compared flit by flit with one cycle of slack."""

import argparse
import re
import sys

# Output layout of upset_pins.vh: five ports of 47 bits above 51 bits of
# service pins, most significant first
PORT_NAMES = ["core0", "core1", "link", "meshx", "meshy"]
PORT_BITS = 47
SERVICE_BITS = 51
OUTPUT_BITS = 5 * PORT_BITS + SERVICE_BITS
EVENT_LOW = {"corrected": 19, "uncorrectable": 14, "discard": 9, "table": 4}
EVENT_MASK = sum(0x1F << low for low in EVENT_LOW.values())

# Largest move of any flit, credit or event, in cycles
SLACK = 1

FRONT_UPSET = re.compile(r"^cycle (\d+) port (\d) vc (\d) front bit (\d+)")
ANY_UPSET = re.compile(r"^cycle \d+ port \d vc \d ")


class Refused(Exception):
    pass


def read_samples(path):
    """One integer per sample. Lines that begin with # are notes."""
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    samples = []
    for number, line in enumerate(lines, start=1):
        if not line or line.startswith("#"):
            continue
        try:
            value = int(line, 16)
        except ValueError:
            raise Refused(f"{path} line {number} is not a hex sample")
        if value >> OUTPUT_BITS:
            raise Refused(f"{path} line {number} is wider than {OUTPUT_BITS} bits")
        samples.append(value)
    if not samples:
        raise Refused(f"{path} holds no samples")
    return samples


def split_trace(samples):
    """Flits per output port and VC, pulse times, and the pins that must not move."""
    flits = {}
    credits = {}
    events = {}
    fixed = []
    for sample, value in enumerate(samples, start=1):
        steady = value & ((1 << SERVICE_BITS) - 1) & ~EVENT_MASK
        for index, port in enumerate(PORT_NAMES):
            group = (value >> (SERVICE_BITS + (4 - index) * PORT_BITS)) & ((1 << PORT_BITS) - 1)
            steady |= (group & 1) << (SERVICE_BITS + index)
            for vc in range(2):
                if (group >> (45 + vc)) & 1:
                    credits.setdefault((port, vc), []).append(sample)
            if (group >> 44) & 1:
                vc = (group >> 43) & 1
                content = (group >> 40) & 0x7, (group >> 1) & ((1 << 39) - 1)
                flits.setdefault((port, vc), []).append((sample, content))
        for name, low in EVENT_LOW.items():
            for index, port in enumerate(PORT_NAMES):
                if (value >> (low + index)) & 1:
                    events.setdefault((name, port), []).append(sample)
        fixed.append(steady)
    return flits, credits, events, fixed


def describe(content):
    marks, flit = content
    return f"head {marks >> 2}, tail {(marks >> 1) & 1}, poison {marks & 1}, flit {flit:010x}"


def compare_pulses(label, reference, candidate, failures, moves):
    for key in sorted(set(reference) | set(candidate)):
        left = reference.get(key, [])
        right = candidate.get(key, [])
        name = f"{key[0]} event at {key[1]}" if label == "events" else f"{key[0]} VC{key[1]} credit"
        if len(left) != len(right):
            failures.append(f"{name} pulses: {len(right)} against {len(left)}")
            continue
        for number, (before, after) in enumerate(zip(left, right), start=1):
            if abs(after - before) > SLACK:
                failures.append(f"{name} pulse {number} moved by {after - before} cycles "
                                f"(sample {after} against {before})")
                break
            moves[after - before] = moves.get(after - before, 0) + 1


def compare(options):
    reference = read_samples(options.reference)
    candidate = read_samples(options.candidate)
    if len(reference) != len(candidate):
        raise Refused(f"{len(candidate)} samples in {options.candidate}, {len(reference)} in {options.reference}")

    # Upsets of the run, one per input port at most, and none before the first
    first = None
    if options.log:
        try:
            with open(options.log) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Refused(f"cannot read {options.log}: {error.strerror}")
        upsets = [FRONT_UPSET.match(line) for line in lines if ANY_UPSET.match(line)]
        if not upsets:
            raise Refused(f"{options.log} records no upset")
        if None in upsets:
            raise Refused(f"{options.log} records an upset outside the front copies")
        ports = [int(upset.group(2)) for upset in upsets]
        for port in set(ports):
            if ports.count(port) > 1:
                raise Refused(f"{options.log} records {ports.count(port)} upsets at input "
                              f"{PORT_NAMES[port]}, and the rule covers one")
        first = min(int(upset.group(1)) for upset in upsets)

    flits_before, credits_before, events_before, fixed_before = split_trace(reference)
    flits_after, credits_after, events_after, fixed_after = split_trace(candidate)
    failures = []

    # Outputs are registered, so the sample taken after the upset's cycle is
    # still the clean one
    if first is not None:
        for sample, (left, right) in enumerate(zip(reference, candidate), start=1):
            if sample > first + 1:
                break
            if left != right:
                failures.append(f"sample {sample} differs, before the first upset in cycle {first}")
                break

    for sample, (left, right) in enumerate(zip(fixed_before, fixed_after), start=1):
        if left != right:
            failures.append(f"sample {sample}: ready, table, BIST or scan pins differ")
            break

    # Flits in order on each output VC
    moves = {}
    for key in sorted(set(flits_before) | set(flits_after)):
        port, vc = key
        left = flits_before.get(key, [])
        right = flits_after.get(key, [])
        if len(left) != len(right):
            failures.append(f"{port} VC{vc} flits: {len(right)} against {len(left)}")
        for number, ((before, old), (after, new)) in enumerate(zip(left, right), start=1):
            if old != new:
                failures.append(f"{port} VC{vc} flit {number} content differs (sample {after} against {before}): "
                                f"{describe(new)} against {describe(old)}")
                break
            if abs(after - before) > SLACK:
                failures.append(f"{port} VC{vc} flit {number} moved by {after - before} cycles "
                                f"(sample {after} against {before})")
                break
            moves[after - before] = moves.get(after - before, 0) + 1

    pulse_moves = {}
    compare_pulses("credits", credits_before, credits_after, failures, pulse_moves)
    compare_pulses("events", events_before, events_after, failures, pulse_moves)

    for failure in failures:
        print(f"UPSET ROUTE FAIL {failure}")
    if failures:
        return 1
    flit_total = sum(len(value) for value in flits_before.values())
    credit_total = sum(len(value) for value in credits_before.values())
    event_total = sum(len(value) for value in events_before.values())
    print(f"UPSET ROUTE PASS {options.candidate}: {flit_total} flits, {credit_total} credits and {event_total} "
          f"events as in {options.reference}; flits one cycle later {moves.get(1, 0)}, one cycle earlier "
          f"{moves.get(-1, 0)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--log", help="upset log of the candidate run")
    options = parser.parse_args()
    try:
        status = compare(options)
    except Refused as error:
        print(f"UPSET ROUTE FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
