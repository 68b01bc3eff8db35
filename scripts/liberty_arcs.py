#!/usr/bin/env python3
# Timing arcs of a Liberty view

import argparse
import collections
import fnmatch
import re
import sys

CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
LAUNCHES = ("rising_edge", "falling_edge")


def read_arcs(path):
    """Direction of each pin and its arcs as (related pin, timing type)."""
    directions = {}
    arcs = collections.defaultdict(list)
    pin = None
    related = None
    timing_type = None
    in_timing = False
    with open(path) as view:
        for line in view:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"bus\(", text):
                pin = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", text)
            if match and pin is not None:
                directions[pin] = match.group(1)
                continue
            if re.match(r"timing\(\)\s*\{", text):
                in_timing = True
                related = None
                timing_type = "combinational"
                continue
            if not in_timing:
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                timing_type = match.group(1)
                continue
            # Record the arc at the first table of its group
            if related is not None and re.match(r"(rise|fall)_", text):
                arcs[pin].append((related, timing_type))
                in_timing = False
    return directions, arcs


def count_by_clock(arcs):
    counts = collections.defaultdict(collections.Counter)
    for pin_arcs in arcs.values():
        for related, timing_type in pin_arcs:
            counts[related][timing_type] += 1
    return counts


def check_ports(pattern, clock, directions, arcs):
    """Summary line of one port family and whether it passes."""
    ports = sorted(pin for pin in directions if fnmatch.fnmatchcase(pin, pattern))
    inputs = [pin for pin in ports if directions[pin] == "input"]
    outputs = [pin for pin in ports if directions[pin] == "output"]

    # Count the inputs with both checks and the outputs with a launch
    checked = 0
    for pin in inputs:
        types = {timing_type for related, timing_type in arcs[pin] if related == clock}
        if any(t.startswith("setup") for t in types) and any(t.startswith("hold") for t in types):
            checked += 1
    launched = 0
    for pin in outputs:
        if any(related == clock and timing_type in LAUNCHES for related, timing_type in arcs[pin]):
            launched += 1

    # Look for arcs against any other clock
    other = sorted({related for pin in ports for related, timing_type in arcs[pin]
                    if related != clock and timing_type in CHECKS + LAUNCHES})

    passed = bool(ports) and (checked or not inputs) and (launched or not outputs) and not other
    line = (f"{pattern} against {clock}: {checked} of {len(inputs)} inputs with setup and hold, "
            f"{launched} of {len(outputs)} outputs with clock to output")
    if other:
        line += f", also against {' '.join(other)}"
    if not ports:
        line += ", no such port"
    return line, passed


def main():
    parser = argparse.ArgumentParser(description="Count the arcs of Liberty views by related pin")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--require", action="append", default=[], metavar="PORTS=CLOCK",
                        help="ports (a pattern over bit names) that must be timed against CLOCK alone")
    args = parser.parse_args()

    status = 0
    for path in args.views:
        directions, arcs = read_arcs(path)
        print(f"{path}: arcs by related pin")
        counts = count_by_clock(arcs)
        for related in sorted(counts):
            listed = ", ".join(f"{count} {timing_type}" for timing_type, count in sorted(counts[related].items()))
            print(f"  {related:<12} {listed}")
        for requirement in args.require:
            pattern, clock = requirement.split("=")
            line, passed = check_ports(pattern, clock, directions, arcs)
            print(f"  {'ok' if passed else 'FAIL'}: {line}")
            if not passed:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
