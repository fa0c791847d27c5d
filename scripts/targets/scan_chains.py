#!/usr/bin/env python3
import argparse
import glob
import re
import sys

import netlist

MAX_CHAINS = 64
MAX_LENGTH = 400
CLOCKS = ("clk", "ring_clk")
SLICES = ("u_slice_ne", "u_slice_se", "u_slice_nw", "u_slice_sw")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SPARE_FLOP = re.compile(r"^(spare_\d+)_flop$")


def is_spare_flop(instance):
    """A spare flop has every input on its group's low tie and lies on no chain."""
    match = SPARE_FLOP.match(instance.name)
    if not match:
        return False
    tie = f"{match.group(1)}_low"
    return all(instance.pins.get(pin) == [tie] for pin in ("CLK", "D", "SE", "SI"))


class TraceError(Exception):
    pass


class Level:
    """Drivers of every net bit of one flat module, with the outputs of blocks taken from their own modules."""

    def __init__(self, module, blocks):
        self.module = module
        self.alias = dict(module.assigns)
        self.drivers = {}
        for instance in module.instances.values():
            block = blocks.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block is not None:
                    outputs = [bit for bit in block.bits(pin) if block.direction.get(bit) == "output"]
                    if not outputs:
                        continue
                    names = block.bits(pin)
                    if len(names) != len(bits):
                        raise TraceError(f"{instance.name}.{pin} has {len(bits)} bits, not {len(names)}")
                    for name, bit in zip(names, bits):
                        self.drive(bit, instance, name)
                elif pin in OUTPUT_PINS:
                    for bit in bits:
                        self.drive(bit, instance, pin)

    def drive(self, bit, instance, pin):
        if bit.startswith("1'b"):
            return
        if bit in self.drivers:
            other = self.drivers[bit]
            raise TraceError(f"net {bit} has two drivers, {other[0].name}.{other[1]} and {instance.name}.{pin}")
        self.drivers[bit] = (instance, pin)

    def source(self, bit):
        """('const', value), ('port', name) or ('pin', instance, pin) that drives the bit."""
        seen = set()
        while bit in self.alias:
            if bit in seen:
                raise TraceError(f"assignments loop at {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        if bit.startswith("1'b"):
            return ("const", bit)
        if bit in self.drivers:
            return ("pin",) + self.drivers[bit]
        if self.module.direction.get(bit) == "input":
            return ("port", bit)
        raise TraceError(f"net {bit} has no driver")

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise TraceError(f"{instance.name} ({instance.cell}) has no single net on {pin}")
        return bits[0]

    def clock_port(self, instance, pin="CLK"):
        bit = self.pin_bit(instance, pin)
        for _ in range(64):
            found = self.source(bit)
            if found[0] == "port":
                return found[1]
            if found[0] != "pin":
                raise TraceError(f"the clock of {instance.name} is tied to {found[1]}")
            _, driver, driver_pin = found
            if PASS_THROUGH.match(driver.cell) and driver_pin == "Y":
                bit = self.pin_bit(driver, "A")
            elif CLOCK_GATE.match(driver.cell) and driver_pin == "GCLK":
                bit = self.pin_bit(driver, "CLK")
            else:
                raise TraceError(f"the clock of {instance.name} comes from {driver.name} ({driver.cell}) pin {driver_pin}")
        raise TraceError(f"the clock of {instance.name} passes more than 64 cells")


def synchronizer_names(rtl):
    names = set()
    for path in glob.glob(f"{rtl}/**/*.sv", recursive=True):
        with open(path) as stream:
            text = stream.read()
        names.update(re.findall(r"\bsjf_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text))
    if not names:
        raise TraceError(f"no sjf_sync instance found under {rtl}")
    return names


def first_stage(name, synchronizers):
    return any(re.search(rf"(^|[./]){re.escape(sync)}[./]first_q\b", name) for sync in synchronizers)


def trace(level, out_port, segments):
    """The chain that ends on out_port, last element first: flop instances or (slice, chain) pairs."""
    found = level.source(out_port)
    if found[0] == "const":
        return None, []
    elements = []
    visited = set()
    for _ in range(100000):
        if found[0] == "port":
            match = PORT_BIT.match(found[1])
            if not match or match.group(1) != "scan_in":
                raise TraceError(f"the chain of {out_port} starts at port {found[1]}")
            return found[1], elements
        if found[0] == "const":
            raise TraceError(f"the chain of {out_port} is tied to {found[1]} after {len(elements)} elements")
        _, instance, pin = found
        if instance.name in visited:
            raise TraceError(f"the chain of {out_port} loops at {instance.name}")
        visited.add(instance.name)
        if PASS_THROUGH.match(instance.cell) and pin == "Y":
            bit = level.pin_bit(instance, "A")
        elif SCAN_FLOP.match(instance.cell) and pin in ("QN", "Q"):
            elements.append(instance)
            bit = level.pin_bit(instance, "SI")
        elif instance.cell in segments and PORT_BIT.match(pin) and pin.startswith("scan_out["):
            visited.discard(instance.name)
            chain = segments[instance.cell].get(pin)
            if chain is None:
                raise TraceError(f"{instance.name}.{pin} ends no chain of {instance.cell}")
            elements.append((instance, pin))
            bit = instance.pins_by_bit.get(chain["in"])
            if bit is None:
                raise TraceError(f"{instance.name}.{chain['in']} is not connected")
        else:
            raise TraceError(f"the chain of {out_port} runs into {instance.name} ({instance.cell}) pin {pin}")
        found = level.source(bit)
    raise TraceError(f"the chain of {out_port} is longer than 100000 elements")


def bit_pins(instance, block):
    instance.pins_by_bit = {}
    for pin, bits in instance.pins.items():
        for name, bit in zip(block.bits(pin), bits):
            instance.pins_by_bit[name] = bit


def check_level(name, level, synchronizers, segments, problems):
    """Traces every scan_out port of a level and returns its chains by output port."""
    module = level.module
    outputs = [bit for bit, direction in module.direction.items()
               if direction == "output" and PORT_BIT.match(bit) and bit.startswith("scan_out[")]
    if not outputs:
        raise TraceError(f"{name} has no scan_out port")
    for instance in module.instances.values():
        if instance.cell in segments:
            bit_pins(instance, segments[instance.cell]["module"])

    chains = {}
    users = {}
    for out_port in sorted(outputs, key=lambda bit: int(PORT_BIT.match(bit).group(2))):
        try:
            in_port, elements = trace(level, out_port, segments)
        except TraceError as error:
            problems.append(f"{name}: {error}")
            continue
        if in_port is None:
            continue
        length = 0
        clocks = set()
        for element in elements:
            if isinstance(element, tuple):
                instance, pin = element
                chain = segments[instance.cell][pin]
                length += chain["length"]
                try:
                    clocks.add(level.clock_port(instance, chain["clock"]))
                except TraceError as error:
                    problems.append(f"{name}: {error}")
                key = (instance.name, pin)
            else:
                length += 1
                try:
                    clocks.add(level.clock_port(element))
                except TraceError as error:
                    problems.append(f"{name}: {error}")
                key = element.name
            users.setdefault(key, []).append(out_port)
        last = elements[0] if elements else None
        if isinstance(last, tuple):
            last_flop = f"{last[0].name}/{segments[last[0].cell][last[1]]['last']}"
            last_is_first_stage = segments[last[0].cell][last[1]]["last_is_first_stage"]
        elif last is not None:
            last_flop = last.name
            last_is_first_stage = first_stage(last.name, synchronizers)
        else:
            last_flop = "none"
            last_is_first_stage = False
        chains[out_port] = {"in": in_port, "elements": elements, "length": length, "clocks": clocks,
                            "last": last_flop, "last_is_first_stage": last_is_first_stage}
        if length == 0:
            problems.append(f"{name}: {in_port} to {out_port} holds no flop")
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            problems.append(f"{name}: the chain of {out_port} is clocked from {sorted(clocks) or 'nothing'}")
        if last_is_first_stage:
            problems.append(f"{name}: the chain of {out_port} ends on synchronizer first stage {last_flop}")

    for key, ports in users.items():
        if len(ports) > 1:
            problems.append(f"{name}: {key} lies on {len(ports)} chains ({', '.join(ports)})")
    flops = [instance.name for instance in module.instances.values()
             if SCAN_FLOP.match(instance.cell) and not is_spare_flop(instance)]
    unchained = [flop for flop in flops if flop not in users]
    if unchained:
        problems.append(f"{name}: {len(unchained)} of {len(flops)} scan flops lie on no chain, such as {', '.join(unchained[:3])}")
    for instance in module.instances.values():
        if instance.cell in segments:
            for pin in segments[instance.cell]:
                if pin != "module" and (instance.name, pin) not in users:
                    problems.append(f"{name}: the chain of {instance.name}.{pin} reaches no top-level port")
    other = sorted({instance.cell for instance in module.instances.values()
                    if re.match(r"^(DFF|DHL|DLL|SDF)", instance.cell) and not SCAN_FLOP.match(instance.cell)})
    return chains, len(flops), other


def report(name, chains, flops, other):
    print(f"{name}: {len(chains)} chains, {flops} scan flops of its own; other flops and latches: {', '.join(other) or 'none'}")
    for out_port, chain in chains.items():
        parts = sum(1 for element in chain["elements"] if isinstance(element, tuple))
        through = f", through {parts} slice chain" if parts else ""
        print(f"  {chain['in']:>12} -> {out_port:13} {chain['length']:4} flops on {','.join(sorted(chain['clocks']))}"
              f"{through}, last {chain['last']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/slice/results/asap7/sjf_slice/eco/6_final.v")
    parser.add_argument("--top", default="build/top/results/asap7/sjf_top/eco/6_final.v")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    problems = []
    try:
        synchronizers = synchronizer_names(arguments.rtl)
        slice_module = netlist.read(arguments.slice, "sjf_slice")
        slice_level = Level(slice_module, {})
        slice_chains, slice_flops, slice_other = check_level("sjf_slice", slice_level, synchronizers, {}, problems)
        report("sjf_slice", slice_chains, slice_flops, slice_other)

        segments = {"sjf_slice": {"module": slice_module}}
        for out_port, chain in slice_chains.items():
            clocks = sorted(chain["clocks"])
            segments["sjf_slice"][out_port] = {"in": chain["in"], "length": chain["length"],
                                               "clock": clocks[0] if clocks else "clk", "last": chain["last"],
                                               "last_is_first_stage": chain["last_is_first_stage"]}
        top_module = netlist.read(arguments.top, "sjf_top")
        placed = sorted(instance.name for instance in top_module.instances.values() if instance.cell == "sjf_slice")
        if placed != sorted(SLICES):
            problems.append(f"sjf_top: the slice instances are {placed}, not {sorted(SLICES)}")
        top_level = Level(top_module, {"sjf_slice": slice_module})
        top_chains, top_flops, top_other = check_level("sjf_top", top_level, synchronizers, segments, problems)
        report("sjf_top", top_chains, top_flops, top_other)
    except (OSError, netlist.NetlistError, TraceError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    if not top_chains:
        problems.append("sjf_top: no chain")
    if len(top_chains) > MAX_CHAINS:
        problems.append(f"sjf_top: {len(top_chains)} chains, over {MAX_CHAINS}")
    for out_port, chain in top_chains.items():
        if chain["length"] > MAX_LENGTH:
            problems.append(f"sjf_top: the chain of {out_port} holds {chain['length']} flops, over {MAX_LENGTH}")

    lengths = [chain["length"] for chain in top_chains.values()] or [0]
    total = sum(lengths)
    expected = top_flops + len(placed) * slice_flops
    if total != expected:
        problems.append(f"sjf_top: the chains hold {total} flops, but the design has {expected} scan flops")
    summary = (f"{len(top_chains)} chains at the top (at most {MAX_CHAINS}), {min(lengths)} to {max(lengths)} flops "
               f"(at most {MAX_LENGTH}), {total} flops in all; slice chains {len(slice_chains)}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL scan_chains: {summary}; {len(problems)} findings")
        return 1
    print(f"PASS scan_chains: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
