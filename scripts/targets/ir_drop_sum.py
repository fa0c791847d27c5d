#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
ITEM_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


def rail_drops(path, level):
    """The worst static drop of each rail, in percent of the supply, from a sign-off report."""
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise ValueError(f"{path} is not a readable report: {error}") from None
    if report.get("name") != level:
        raise ValueError(f"{path} reports {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check; run the layout checks of {level} first")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the item {item['name']}: {item.get('text')!r}")
        drops[rail] = (float(match.group(1)), item["status"], item["text"])
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: the ir check gives no drop for {', '.join(missing)} (status {check.get('status')})")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    worst = max(drops[rail][0] for rail in RAILS)
    if figure is None or abs(figure - worst) > 1e-3 * max(1.0, abs(worst)):
        raise ValueError(f"{path}: the figure ir_drop_pct ({figure}) is not the worst rail's {worst:.5g}%")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/sjf_slice/report.json")
    parser.add_argument("--top", default="build/signoff/sjf_top/report.json")
    arguments = parser.parse_args()

    try:
        levels = {"sjf_slice": rail_drops(arguments.slice, "sjf_slice"),
                  "sjf_top": rail_drops(arguments.top, "sjf_top")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir_drop_sum: {error}")
        return 1

    for level, drops in levels.items():
        for rail in RAILS:
            print(f"{level:10} {rail}: {drops[rail][2]}")

    failed = []
    parts = []
    for rail in RAILS:
        total = sum(levels[level][rail][0] for level in levels)
        print(f"{rail}: slice {levels['sjf_slice'][rail][0]:.4g}% + top {levels['sjf_top'][rail][0]:.4g}% "
              f"= {total:.4g}% (at most {LIMIT_PCT:g}%)")
        parts.append(f"{rail} {total:.3g}%")
        if total > LIMIT_PCT:
            failed.append(rail)

    summary = f"slice plus top {', '.join(parts)} (at most {LIMIT_PCT:g}% per rail)"
    if failed:
        print(f"FAIL ir_drop_sum: {summary}; over on {', '.join(failed)}")
        return 1
    print(f"PASS ir_drop_sum: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
