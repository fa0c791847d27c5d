#!/usr/bin/env python3
import argparse


def read_sums(path):
    sums = {}
    with open(path) as f:
        for line in f:
            name, count, digest = line.split()
            sums[name] = (int(count), digest)
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="wire_sums.tcl output of the routed database")
    parser.add_argument("eco", help="wire_sums.tcl output of the ECO's database")
    parser.add_argument("rerouted", help="the ECO's 6_eco_rerouted.txt")
    args = parser.parse_args()

    routed = read_sums(args.routed)
    eco = read_sums(args.eco)
    with open(args.rerouted) as f:
        rerouted = {line.strip() for line in f if line.strip()}

    # the ECO renames a net that shares its name with an instance
    def routed_name(name):
        if name in routed:
            return name
        if name.endswith("_net") and name[:-4] in routed:
            return name[:-4]
        return None

    new = [n for n in eco if routed_name(n) is None]
    kept = [n for n in eco if routed_name(n) is not None and n not in rerouted
            and routed_name(n) not in rerouted]
    changed = [n for n in kept if eco[n] != routed[routed_name(n)]]
    print(f"nets with wires: {len(routed)} routed, {len(eco)} after the ECO")
    print(f"new nets {len(new)}, nets routed again {len(rerouted)}")
    print(f"kept nets {len(kept)}, of which {len(kept) - len(changed)} identical "
          f"and {len(changed)} changed by the router")
    for name in changed:
        print(f"  {name}")

    with open(args.routed + ".fill") as f:
        routed_fill = set(f.read().split("\n")) - {""}
    with open(args.eco + ".fill") as f:
        eco_fill = set(f.read().split("\n")) - {""}
    print(f"fill cells: {len(routed_fill)} routed, {len(eco_fill)} after the ECO, "
          f"{len(routed_fill & eco_fill)} in the same place")


if __name__ == "__main__":
    main()
