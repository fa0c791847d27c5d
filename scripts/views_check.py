import re
import sys

import klayout.db as db

# The kit's layout boundary layer, which the flow's GDS writer fills with the die area.
BOUNDARY = (235, 0)
TOLERANCE = 0.001


def report(ok, text):
    print(f"{'pass' if ok else 'FAIL'} {text}")
    return ok


def first_few(items):
    shown = ", ".join(items[:5])
    if len(items) > 5:
        shown += f", ... ({len(items)} in all)"
    return shown


def read_lef(path, design):
    macro = None
    size = origin = None
    pins = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return size, origin or (0.0, 0.0), pins


# port bits of the netlist's top module, from its declarations
def read_ports(path, design):
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_\\])", line) and ports:
                break
    return ports


def main():
    design, lef_path, netlist_path, gds_path = sys.argv[1:5]
    ok = True

    # abstract
    size, origin, pins = read_lef(lef_path, design)
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    ok &= report(size is not None and origin == (0.0, 0.0),
                 f"lef: MACRO {design} SIZE {size[0]} x {size[1]} um, ORIGIN {origin[0]} {origin[1]},"
                 f" {len(pins)} pins ({len(signals)} signal, supplies {', '.join(supplies)})"
                 if size else f"lef: no MACRO {design} with a SIZE")

    ports = read_ports(netlist_path, design)
    missing = sorted(name for name in ports if name not in signals)
    extra = sorted(name for name in signals if name not in ports)
    turned = sorted(name for name in ports
                    if name in signals and signals[name]["direction"] != ports[name])
    text = f"lef pins: {len(ports)} netlist port bits"
    if missing:
        text += f", without a LEF pin: {first_few(missing)}"
    if extra:
        text += f", LEF pins without a port: {first_few(extra)}"
    if turned:
        text += f", direction differs: {first_few(turned)}"
    if ports and not (missing or extra or turned):
        text += ", each with a LEF pin of its direction, and no other signal pin"
    ok &= report(bool(ports) and not (missing or extra or turned), text)

    # layout
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        ok &= report(False, f"gds: top cells {', '.join(tops) or 'none'}, expected {design} alone")
        return ok
    top = layout.cell(design)
    layer = layout.find_layer(*BOUNDARY)
    boundary = top.dbbox_per_layer(layer) if layer is not None else db.DBox()
    extent = top.dbbox()
    if boundary.empty():
        ok &= report(False, f"gds: {design} has no shape on the boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")
        return ok
    inside = (extent.left >= boundary.left - TOLERANCE and extent.bottom >= boundary.bottom - TOLERANCE
              and extent.right <= boundary.right + TOLERANCE and extent.top <= boundary.top + TOLERANCE)
    matches = size is not None and all(abs(value - expected) <= TOLERANCE for value, expected in (
        (boundary.left, origin[0]), (boundary.bottom, origin[1]),
        (boundary.width(), size[0]), (boundary.height(), size[1])))
    text = (f"gds: {design} outline ({boundary.left:g}, {boundary.bottom:g}) to"
            f" ({boundary.right:g}, {boundary.top:g}) um, {boundary.width():g} x {boundary.height():g}")
    text += ", equals the LEF SIZE within 1 nm" if matches else ", differs from the LEF SIZE by more than 1 nm"
    text += ", every shape inside it" if inside else f", shapes reach {extent}"
    ok &= report(matches and inside, text)
    return ok


if __name__ == "__main__":
    main()
    print("views_check done")
