#!/usr/bin/env python3
import argparse
import os
import re
import sys

MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0
CLOCKS = ("clk", "ring_clk")
CLOCK_LINE = re.compile(r"^clock (\S+) flops (\d+) insertion_ps (\S+) earliest_ps (\S+) skew_ps (\S+) "
                        r"early_min_ps (\S+) latest (\S+) earliest (\S+)$")


def read_summary(path):
    """Clock figures of one corner of the flat timing run."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    clocks = {}
    levels = []
    unclocked = None
    for line in lines:
        if line.startswith("input "):
            _, name, stamp = line.split()
            if not os.path.exists(name) or int(os.path.getmtime(name)) != int(stamp):
                raise ValueError(f"{path} was written from an older {name}; run scripts/flat_timing.sh again")
        elif line.startswith("clock "):
            match = CLOCK_LINE.match(line)
            if not match:
                raise ValueError(f"{path}: cannot read {line!r}")
            clocks[match.group(1)] = {"flops": int(match.group(2)), "insertion": float(match.group(3)),
                                      "earliest": float(match.group(4)), "skew": float(match.group(5)),
                                      "latest_pin": match.group(7), "earliest_pin": match.group(8)}
        elif line.startswith("level "):
            levels.append(line)
        elif line.startswith("unclocked_flops "):
            unclocked = int(line.split()[1])
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing or unclocked is None:
        raise ValueError(f"{path} gives no figures for {', '.join(missing) or 'unclocked flops'}")
    return clocks, levels, unclocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/flat_timing", help="the output folder of scripts/flat_timing.sh")
    arguments = parser.parse_args()

    try:
        corners = {corner: read_summary(os.path.join(arguments.flat, corner, "summary.txt"))
                   for corner in ("slow", "fast")}
    except (OSError, ValueError) as error:
        print(f"FAIL clock_insertion_skew: {error}")
        return 1

    print("latest arrival of the rising edge at every flop of the top and the four slices, flat, propagated")
    for corner, (clocks, levels, unclocked) in corners.items():
        for clock in CLOCKS:
            figures = clocks[clock]
            print(f"{corner:5} {clock:9} {figures['flops']:6} flops, insertion {figures['insertion']:7.1f} ps "
                  f"at {figures['latest_pin']}, earliest {figures['earliest']:7.1f} ps at {figures['earliest_pin']}, "
                  f"skew {figures['skew']:6.1f} ps")
        for line in levels:
            print(f"{corner:5}   {line}")
        if unclocked:
            print(f"{corner:5} {unclocked} flops without a propagated clock")

    clocks, _, unclocked = corners["slow"]
    failed = []
    for clock in CLOCKS:
        if clocks[clock]["insertion"] > MAX_INSERTION_PS:
            failed.append(f"{clock} insertion {clocks[clock]['insertion']:.1f} ps")
        if clocks[clock]["skew"] > MAX_SKEW_PS:
            failed.append(f"{clock} skew {clocks[clock]['skew']:.1f} ps")
    if unclocked:
        failed.append(f"{unclocked} unclocked flops")
    summary = ", ".join(f"{clock} insertion {clocks[clock]['insertion']:.1f} ps, skew {clocks[clock]['skew']:.1f} ps"
                        for clock in CLOCKS)
    summary += f" at the slow corner (at most {MAX_INSERTION_PS:g} and {MAX_SKEW_PS:g} ps)"
    if failed:
        print(f"FAIL clock_insertion_skew: {summary}; over: {', '.join(failed)}")
        return 1
    print(f"PASS clock_insertion_skew: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
