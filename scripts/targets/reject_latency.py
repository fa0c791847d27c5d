#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

LIMIT_CYCLES = 7
# A bench pass gives about 90 traced rejects, since only a lone probe of an idle slice is traced.
MIN_SAMPLES = 50

# The trace names the filter's outcome, and only a probe that the filter rejected is bound.
SAMPLE = re.compile(r"^PROBE_LATENCY (reject|passed) (\d+)$")
MISSED = re.compile(r"reject of tag (\d+) took (\d+) cycles from dispatch")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def logs(paths):
    found = []
    for path in paths:
        if os.path.isdir(path):
            found += sorted(glob.glob(os.path.join(path, "run.*.log")))
        elif os.path.isfile(path):
            found.append(path)
        else:
            raise OSError(f"no bench log or folder at {path}")
    if not found:
        raise OSError(f"no run.*.log under {', '.join(paths)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", default=["build/signoff/sjf_top/bench"])
    arguments = parser.parse_args()

    try:
        files = logs(arguments.logs)
    except OSError as error:
        print(f"FAIL reject_latency: {error}")
        return 1

    latencies = collections.Counter()
    passed = 0
    per_run = {}
    problems = []
    for path in files:
        samples = 0
        verdict = None
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                if "PROBE_LATENCY" in line:
                    match = SAMPLE.match(line)
                    if not match:
                        problems.append(f"{path}:{number}: cannot read {line!r}")
                    elif match.group(1) == "passed":
                        passed += 1
                    else:
                        latencies[int(match.group(2))] += 1
                        samples += 1
                elif match := MISSED.search(line):
                    latencies[int(match.group(2))] += 1
                    samples += 1
                elif match := VERDICT.match(line):
                    verdict = match.group(1)
        if verdict is None:
            problems.append(f"{path}: the run has no BENCH verdict, so its log is incomplete")
        per_run[os.path.basename(path)] = samples

    count = sum(latencies.values())
    print(f"{len(files)} bench logs, {count} traced rejects, {passed} traced misses that passed the filter (not judged)")
    for name, samples in per_run.items():
        print(f"  {samples:5}  {name}")
    if count:
        low, high = min(latencies), max(latencies)
        print(f"cycles from dispatch register to result register: min {low}, max {high}")
        for cycles in range(low, high + 1):
            print(f"  {cycles:3} cycles {latencies[cycles]:6}  {'#' * min(60, latencies[cycles])}")

    for problem in problems:
        print(problem)
    findings = []
    if count and max(latencies) > LIMIT_CYCLES:
        late = sum(number for cycles, number in latencies.items() if cycles > LIMIT_CYCLES)
        findings.append(f"{late} over {LIMIT_CYCLES} cycles")
    if count < MIN_SAMPLES:
        findings.append(f"fewer than {MIN_SAMPLES} samples")
    if problems:
        findings.append(f"{len(problems)} logs or lines could not be read")
    spread = f", {min(latencies)} to {max(latencies)} cycles" if count else ""
    summary = f"{count} rejects{spread} (at most {LIMIT_CYCLES}, at least {MIN_SAMPLES} samples)"
    if findings:
        print(f"FAIL reject_latency: {summary}; {', '.join(findings)}")
        return 1
    print(f"PASS reject_latency: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
