#!/usr/bin/env python3
import argparse
import collections
import re


def read_names(path):
    if not path:
        return set()
    with open(path) as f:
        return {line.strip().replace("\\", "") for line in f if line.strip()}


def read_report(path):
    violations = []
    current = None
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip(), "srcs": []}
                violations.append(current)
            elif line.startswith("srcs:") and current is not None:
                for item in line[5:].split():
                    kind, _, name = item.partition(":")
                    current["srcs"].append((kind, name.replace("\\", "")))
            elif line.startswith("bbox") and current is not None:
                match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if match:
                    current["box"] = tuple(float(v) for v in match.group(1, 2, 3, 4))
                    current["layer"] = match.group(5)
    return violations


def net_class(name, rerouted, ruled, clocks, base=None):
    if name in ("VDD", "VSS"):
        return "supply"
    if base and name not in base and name.replace("_net", "", 1) not in base:
        return "new"
    if name in rerouted:
        return "rerouted"
    if name in ruled:
        return "kept, clock NDR"
    if name in clocks:
        return "kept, clock"
    return "kept"


def table(title, counts, rows, columns):
    print(f"\n{title}")
    width = max([len(r) for r in rows] + [10])
    sizes = [max(7, len(c) + 2) for c in columns]
    print(" " * width + "".join(f"{c:>{s}}" for c, s in zip(columns, sizes)) + f"{'total':>8}")
    for r in rows:
        values = [counts.get((r, c), 0) for c in columns]
        print(f"{r:<{width}}" + "".join(f"{v:>{s}}" for v, s in zip(values, sizes)) + f"{sum(values):>8}")
    totals = [sum(counts.get((r, c), 0) for r in rows) for c in columns]
    print(f"{'total':<{width}}" + "".join(f"{v:>{s}}" for v, s in zip(totals, sizes)) + f"{sum(totals):>8}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--rerouted", help="nets routed again, one a line")
    parser.add_argument("--ruled", help="nets with a non-default rule, one a line")
    parser.add_argument("--clocks", help="clock nets, one a line")
    parser.add_argument("--base", help="every net of the routed database, one a line")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    rerouted = read_names(args.rerouted)
    ruled = read_names(args.ruled)
    clocks = read_names(args.clocks)
    base = read_names(args.base)
    violations = read_report(args.report)
    print(f"{len(violations)} violations in {args.report}")

    layers = sorted({v.get("layer", "?") for v in violations},
                    key=lambda l: (l[0], int(re.sub(r"\D", "", l) or 0)))
    by_rule = collections.Counter((v["type"], v.get("layer", "?")) for v in violations)
    table("rule by layer", by_rule, sorted({v["type"] for v in violations}), layers)

    def pair(v):
        nets = sorted({net_class(n, rerouted, ruled, clocks, base) for k, n in v["srcs"] if k == "net"})
        insts = [n for k, n in v["srcs"] if k == "inst"]
        if insts:
            nets.append("instance")
        if not nets:
            return "no source"
        return " + ".join(nets)

    by_pair = collections.Counter((pair(v), v.get("layer", "?")) for v in violations)
    table("sources by layer", by_pair, sorted({pair(v) for v in violations}), layers)

    by_pair_rule = collections.Counter((pair(v), v["type"]) for v in violations)
    table("sources by rule", by_pair_rule, sorted({pair(v) for v in violations}),
          sorted({v["type"] for v in violations}))

    nets = collections.Counter(n for v in violations for k, n in v["srcs"] if k == "net"
                               and n not in ("VDD", "VSS"))
    print(f"\n{len(nets)} signal nets in violations, "
          f"{sum(1 for n in nets if n in rerouted)} of them routed again, "
          f"{sum(1 for n in nets if net_class(n, rerouted, ruled, clocks, base) == 'new')} new")
    for name, count in nets.most_common(args.top):
        print(f"{count:>6}  {name}  ({net_class(name, rerouted, ruled, clocks, base)})")
    insts = collections.Counter(n for v in violations for k, n in v["srcs"] if k == "inst")
    if insts:
        print(f"\n{len(insts)} instances in violations")
        for name, count in insts.most_common(args.top):
            print(f"{count:>6}  {name}")


if __name__ == "__main__":
    main()
