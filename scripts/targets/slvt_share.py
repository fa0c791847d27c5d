#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46", "sjf_slice"}


def count(path, top):
    module = netlist.read(path, top)
    tally = collections.Counter()
    for instance in module.instances.values():
        if instance.cell in MACROS:
            tally["macro"] += 1
        elif PHYSICAL.match(instance.cell):
            tally["physical"] += 1
        elif match := STANDARD.match(instance.cell):
            tally[FLAVOURS[match.group(2)]] += 1
        else:
            raise netlist.NetlistError(f"{path}: {instance.name} is a {instance.cell}, neither a kit cell nor a known macro")
    tally["cells"] = sum(tally[flavour] for flavour in FLAVOURS.values())
    if tally["cells"] == 0:
        raise netlist.NetlistError(f"{path}: no standard cells found in {top}")
    slices = sum(1 for instance in module.instances.values() if instance.cell == "sjf_slice")
    return tally, slices


def share(tally):
    return 100.0 * tally["SLVT"] / tally["cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/slice/results/asap7/sjf_slice/eco/6_final.v")
    parser.add_argument("--top", default="build/top/results/asap7/sjf_top/eco/6_final.v")
    arguments = parser.parse_args()

    try:
        levels = {
            "sjf_slice": count(arguments.slice, "sjf_slice"),
            "sjf_top": count(arguments.top, "sjf_top"),
        }
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    print("counted: standard cells of each level's netlist; fill, decap and tap cells and macros left out")
    print(f"{'level':10} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7} {'left out':>9}")
    failed = []
    for name, (tally, _) in levels.items():
        print(f"{name:10} {tally['cells']:8} {tally['SLVT']:8} {tally['LVT']:8} {tally['RVT']:8} "
              f"{share(tally):7.2f} {tally['physical'] + tally['macro']:9}")
        if share(tally) > LIMIT_PCT:
            failed.append(name)

    slices = levels["sjf_top"][1]
    if slices != 4:
        print(f"FAIL slvt_share: the top holds {slices} sjf_slice instances, not 4")
        return 1
    whole = levels["sjf_top"][0] + collections.Counter({key: 4 * value for key, value in levels["sjf_slice"][0].items()})
    print(f"{'design':10} {whole['cells']:8} {whole['SLVT']:8} {whole['LVT']:8} {whole['RVT']:8} {share(whole):7.2f}"
          f"  (top and four slices)")
    if share(whole) > LIMIT_PCT:
        failed.append("design")

    summary = ", ".join(f"{name} {share(tally):.1f}%" for name, (tally, _) in levels.items())
    summary += f", design {share(whole):.1f}% SLVT (at most {LIMIT_PCT:g}%)"
    if failed:
        print(f"FAIL slvt_share: {summary}; over at {', '.join(failed)}")
        return 1
    print(f"PASS slvt_share: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
