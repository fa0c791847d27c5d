#!/usr/bin/env python3
"""Compares two GDS files of one design layer by layer and lists the layers whose shapes differ.

Each layer of the top cell is taken with everything below it (hierarchically, so that unchanged
cells cancel) and the two are compared by exclusive-or. The layers are named from the kit's
KLayout layer properties, read where the flow installs them. With --allow, any layer outside the
list that differs fails the comparison; a layer that the properties do not name counts as
outside every list.

  gds_layers.py RELEASED.gds CHANGED.gds [--allow M2,V2,...] [--report FILE]

Exit status 0: compared, nothing outside --allow changed; 1: a layer outside --allow changed;
2: the comparison could not be made (a file, the top cell or the layer names missing).
"""
import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:  # KLayout's own Python
    import pya as db


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.exists(path):
        fail(f"no layer properties at {path}")
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
        fields = name.split()
        # "19 / 0 M1 drawing" names layer 19, datatype 0, M1 drawing
        if len(fields) >= 5 and fields[1] == "/":
            layer, datatype = (int(part) for part in source.split("/"))
            names[(layer, datatype)] = " ".join(fields[3:])
    if not names:
        fail(f"no layer names read from {path}")
    return names


def read(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--allow", default=None,
                        help="comma-separated layer names (as M2 or V2, drawing; M2.pin for pins)")
    parser.add_argument("--report")
    args = parser.parse_args()

    names = layer_names()
    released, released_top = read(args.released)
    changed, changed_top = read(args.changed)
    if released_top.name != changed_top.name:
        fail(f"top cells differ: {released_top.name} and {changed_top.name}")

    store = db.DeepShapeStore()
    keys = set()
    for layout in (released, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    def short(key):
        name = names.get(key)
        if name is None:
            return f"{key[0]}/{key[1]}"
        layer, purpose = name.split()[0], " ".join(name.split()[1:]).lower()
        return layer if purpose == "drawing" else f"{layer}.{purpose}"

    allowed = None if args.allow is None else {item.strip() for item in args.allow.split(",") if item.strip()}
    lines = []
    outside = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((released, released_top), (changed, changed_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        label = short(key)
        if count:
            area = difference.area() * released.dbu * released.dbu
            state = "changed"
            if allowed is not None and label not in allowed:
                state = "changed, not allowed"
                outside.append(label)
            lines.append(f"{label:12s} {key[0]}/{key[1]:<4d} {count:8d} polygons differ, {area:.4f} um2 {state}")
        else:
            lines.append(f"{label:12s} {key[0]}/{key[1]:<4d} unchanged")
    changed_layers = [line.split()[0] for line in lines if "differ" in line]
    summary = (f"gds_layers: {len(keys)} layers compared, {len(changed_layers)} changed"
               f"{': ' + ', '.join(changed_layers) if changed_layers else ''}")
    if outside:
        summary += f"; outside the allowed layers: {', '.join(outside)}"
    text = "\n".join(lines + [summary]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
