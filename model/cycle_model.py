import argparse
import itertools
import random
import sys
from collections import Counter, deque

import sjf_model as reference

SLICES = reference.SLICES
PORTS = 2
LANES = 4
ROB_ENTRIES = 128
LINK_SKID = 4

LOOKUP = "lookup"
WAITING = "waiting"
WALKING = "walking"
INSERTING = "inserting"
DONE = "done"


class Item:
    __slots__ = ("kind", "key", "row", "fields", "trace", "slot")

    def __init__(self, kind, key, row, fields, trace, slot):
        self.kind = kind
        self.key = key
        self.row = row
        self.fields = fields
        self.trace = trace
        self.slot = slot


class Request:
    __slots__ = ("tag", "item", "kind", "slice", "port", "dispatched", "arrived",
                 "clean", "conflict", "stalled")

    def __init__(self, tag, item, port, dispatched, clean):
        self.tag = tag
        self.item = item
        self.kind = item.kind
        self.slice = item.fields.slice
        self.port = port
        self.dispatched = dispatched
        self.arrived = None
        self.clean = clean
        self.conflict = False
        self.stalled = False

    @property
    def hit(self):
        return self.kind == reference.PROBE and self.item.trace.build_row is not None

    @property
    def rejected(self):
        return self.kind == reference.PROBE and not self.item.trace.passed


class Entry:
    __slots__ = ("request", "state")

    def __init__(self, request, state):
        self.request = request
        self.state = state


class Walk:
    def __init__(self):
        self.entry = None
        self.reads = ()
        self.index = 0
        self.phase = None


class Port:
    def __init__(self):
        self.input = None
        self.requests = deque()
        self.ready = True
        self.entries = deque()
        self.sampled_ready = True
        self.output = None
        self.walk = Walk()
        self.peak = 0


def walk_reads(item):
    reads = [("head", item.fields.head_bank)]
    reads.extend(("chain", row & 3) for row in item.trace.rows)
    return reads


class Slice:
    def __init__(self, number, depth, step_cycles):
        self.number = number
        self.depth = depth
        self.step_cycles = step_cycles
        self.ports = [Port() for _ in range(PORTS)]
        self.inserting = None
        self.priority = {}

    def arbitrate(self, wants):
        owners = {}
        for bank, owner in wants:
            owners.setdefault(bank, []).append(owner)

        grants = set()
        for bank, contenders in owners.items():
            if "insert" in contenders:
                grants.add((bank, "insert"))
            elif len(contenders) == 1:
                grants.add((bank, contenders[0]))
            else:
                winner = self.priority.get(bank, 0)
                grants.add((bank, winner))
                self.priority[bank] = 1 - winner
        return grants

    def cycle(self, dispatched, receiver_ready):
        wants = []

        # response senders
        sends = []
        free = []
        for port in self.ports:
            oldest = port.entries[0] if port.entries else None
            sending = None
            if oldest is not None and oldest.state == DONE:
                if port.sampled_ready:
                    sending = oldest
                else:
                    oldest.request.stalled = True
            sends.append(sending)
            free.append(len(port.entries) - (sending is not None) < self.depth)

        # walk units
        steps = []
        for number, port in enumerate(self.ports):
            walk = port.walk
            step = None
            if walk.phase is None:
                for entry in port.entries:
                    if entry.state == WAITING:
                        reads = walk_reads(entry.request.item)
                        step = ("start", entry, reads)
                        wants.append((reads[0], number))
                        break
            elif walk.phase == "read" and self.step_cycles == 2:
                step = ("hold",)
            elif walk.phase == "retry":
                step = ("next", walk.index)
                wants.append((walk.reads[walk.index], number))
            elif walk.index + 1 < len(walk.reads):
                step = ("next", walk.index + 1)
                wants.append((walk.reads[walk.index + 1], number))
            else:
                step = ("finish",)
            steps.append(step)

        # insert write
        writing = self.inserting
        if writing is not None:
            item = writing.request.item
            wants.append((("filter", item.fields.filter_bank), "insert"))
            wants.append((("head", item.fields.head_bank), "insert"))
            if item.slot is not None:
                wants.append((("chain", item.slot & 3), "insert"))

        # filter lookups and insert reads
        starts = []
        for number, port in enumerate(self.ports):
            head = port.requests[0] if port.requests else None
            start = None
            if head is not None and free[number]:
                fields = head.item.fields
                if head.kind == reference.BUILD:
                    if writing is None:
                        start = "insert"
                        wants.append((("filter", fields.filter_bank), "insert"))
                        wants.append((("head", fields.head_bank), "insert"))
                else:
                    start = "probe"
                    wants.append((("filter", fields.filter_bank), number))
            starts.append(start)

        grants = self.arbitrate(wants)

        # edge
        if writing is not None:
            writing.state = DONE
            self.inserting = None

        for number, port in enumerate(self.ports):
            ready = len(port.requests) + (port.input is not None) <= self.depth

            port.output = None
            if sends[number] is not None:
                port.entries.popleft()
                port.output = sends[number].request

            for entry in port.entries:
                if entry.state == LOOKUP:
                    entry.state = WAITING if entry.request.item.trace.passed else DONE

            walk = port.walk
            step = steps[number]
            action = step[0] if step else None
            if action == "start" and (step[2][0], number) in grants:
                walk.entry = step[1]
                walk.entry.state = WALKING
                walk.reads = step[2]
                walk.index = 0
                walk.phase = "read"
            elif action == "hold":
                walk.phase = "hold"
            elif action == "next":
                walk.index = step[1]
                walk.phase = "read" if (walk.reads[walk.index], number) in grants else "retry"
            elif action == "finish":
                walk.entry.state = DONE
                walk.entry = None
                walk.phase = None

            head = port.requests[0] if port.requests else None
            if starts[number] == "probe":
                if (("filter", head.item.fields.filter_bank), number) in grants:
                    port.requests.popleft()
                    port.entries.append(Entry(head, LOOKUP))
                else:
                    head.conflict = True
            elif starts[number] == "insert":
                port.requests.popleft()
                self.inserting = Entry(head, INSERTING)
                port.entries.append(self.inserting)

            if port.input is not None:
                port.requests.append(port.input)
            if len(port.requests) > self.depth + LINK_SKID:
                raise AssertionError(f"slice {self.number} port {number} request queue overflow")
            port.peak = max(port.peak, len(port.requests))
            port.input = dispatched[number]
            port.ready = ready
            port.sampled_ready = receiver_ready[number]


class Receiver:
    def __init__(self):
        self.input = None
        self.fifo = deque()
        self.ready = True
        self.peak = 0


class Engine:
    def __init__(self, depth, step_cycles, source, output_ready=None):
        self.depth = depth
        self.source = source
        self.output_ready = output_ready
        self.table = reference.Engine()
        self.slices = [Slice(number, depth, step_cycles) for number in range(SLICES)]
        self.receivers = [[Receiver() for _ in range(PORTS)] for _ in range(SLICES)]
        self.sampled_ready = [[True] * PORTS for _ in range(SLICES)]
        self.dispatch = [[None] * PORTS for _ in range(SLICES)]
        self.outstanding = [[0] * PORTS for _ in range(SLICES)]
        self.unanswered = [[0] * PORTS for _ in range(SLICES)]
        self.rob = deque()
        self.rob_peak = 0
        self.window = deque()
        self.next_tag = 0
        self.edge = 0
        self.retired = []
        self.source_done = False
        self.refill()

    def prepare(self, kind, key, row):
        fields = reference.hash_fields(key)
        table = self.table.slices[fields.slice]
        if kind == reference.BUILD:
            slot = table.rows if table.insert(key, row, fields) else None
            return Item(kind, key, row, fields, None, slot)
        return Item(kind, key, row, fields, table.probe(key, fields), None)

    def refill(self):
        if len(self.window) > LANES:
            return
        beat = next(self.source, None)
        if beat is None:
            self.source_done = True
            return
        if beat.kind == reference.RESERVED:
            return
        if beat.kind == reference.CLEAR:
            raise ValueError("the cycle model has no clear sequencer")
        for lane in range(LANES):
            if beat.valid[lane]:
                key, row = beat.lanes[lane]
                self.window.append(self.prepare(beat.kind, key, row))

    def choose(self, item, counts, taken):
        number = item.fields.slice
        if item.kind == reference.BUILD:
            order = (0,)
        elif counts[number][0] <= counts[number][1]:
            order = (0, 1)
        else:
            order = (1, 0)
        for port in order:
            if (number, port) not in taken and self.sampled_ready[number][port]:
                return port
        return None

    def cycle(self):
        edge = self.edge + 1

        # dispatch
        issued = []
        counts = [list(row) for row in self.outstanding]
        taken = set()
        kind = self.rob[0].kind if self.rob else None
        for item in self.window:
            if len(issued) == LANES or len(self.rob) + len(issued) == ROB_ENTRIES:
                break
            if kind is None:
                kind = item.kind
            if item.kind != kind:
                break
            port = self.choose(item, counts, taken)
            if port is None:
                break
            number = item.fields.slice
            taken.add((number, port))
            counts[number][port] += 1
            clean = self.unanswered[number][port] == 0
            issued.append(Request(self.next_tag, item, port, edge, clean))
            self.next_tag = (self.next_tag + 1) % ROB_ENTRIES

        # merge
        retiring = []
        taken_from = Counter()
        room = self.output_ready is None or self.output_ready(edge)
        for request in self.rob:
            if len(retiring) == LANES or not room:
                break
            link = (request.slice, request.port)
            fifo = self.receivers[request.slice][request.port].fifo
            if taken_from[link] >= len(fifo):
                break
            response = fifo[taken_from[link]]
            if response.tag != request.tag or response.kind != request.kind:
                raise AssertionError(f"tag {request.tag} met response of tag {response.tag}")
            taken_from[link] += 1
            retiring.append(request)

        # slices
        outputs = [[port.output for port in item.ports] for item in self.slices]
        slice_ready = [[port.ready for port in item.ports] for item in self.slices]
        receiver_ready = [[receiver.ready for receiver in row] for row in self.receivers]
        for number, item in enumerate(self.slices):
            item.cycle(self.dispatch[number], receiver_ready[number])

        # response receivers
        for number in range(SLICES):
            for port in range(PORTS):
                receiver = self.receivers[number][port]
                receiver.ready = len(receiver.fifo) + (receiver.input is not None) <= self.depth
                for _ in range(taken_from[(number, port)]):
                    receiver.fifo.popleft()
                if receiver.input is not None:
                    receiver.fifo.append(receiver.input)
                if len(receiver.fifo) > self.depth + LINK_SKID:
                    raise AssertionError(f"receiver {number}.{port} overflow")
                receiver.peak = max(receiver.peak, len(receiver.fifo))
                receiver.input = outputs[number][port]
                if receiver.input is not None:
                    receiver.input.arrived = edge
                    self.unanswered[number][port] -= 1
                self.sampled_ready[number][port] = slice_ready[number][port]

        for request in retiring:
            self.rob.popleft()
            self.outstanding[request.slice][request.port] -= 1
            self.retired.append((edge, request))

        self.dispatch = [[None] * PORTS for _ in range(SLICES)]
        for request in issued:
            self.window.popleft()
            self.rob.append(request)
            self.dispatch[request.slice][request.port] = request
            self.outstanding[request.slice][request.port] += 1
            self.unanswered[request.slice][request.port] += 1
        self.rob_peak = max(self.rob_peak, len(self.rob))

        self.refill()
        self.edge = edge

    def pairs(self):
        return [(request.item.row, request.item.trace.build_row)
                for _, request in self.retired if request.hit]

    def run_until_idle(self, limit=1000000):
        while self.window or self.rob or not self.source_done:
            self.cycle()
            if self.edge > limit:
                raise AssertionError("no progress")
        return self.pairs()


def build_beats(first_key, count):
    pairs = [(first_key + index, index) for index in range(count)]
    return reference.beats_of(reference.BUILD, pairs)


def probe_beats(seed, match_share, built_keys, first_row=0):
    generator = random.Random(seed)
    built = set(built_keys)
    row = first_row
    while True:
        lanes = []
        for _ in range(LANES):
            if generator.random() < match_share:
                key = generator.choice(built_keys)
            else:
                key = generator.getrandbits(32)
                while key in built:
                    key = generator.getrandbits(32)
            lanes.append((key, row))
            row += 1
        yield reference.make_beat(reference.PROBE, lanes)


def percentile(histogram, share):
    total = sum(histogram.values())
    seen = 0
    for latency in sorted(histogram):
        seen += histogram[latency]
        if seen >= share * total:
            return latency
    return None


def random_keys(count, seed):
    generator = random.Random(seed)
    keys = set()
    while len(keys) < count:
        keys.add(generator.getrandbits(32))
    return sorted(keys)


def measure(depth, step_cycles, match_share=0.1, seed=1, cycles=20000, warmup=1000, built_keys=None):
    if built_keys is None:
        built_keys = list(range(1, 4097))
    build = reference.beats_of(reference.BUILD, [(key, row) for row, key in enumerate(built_keys)])
    source = itertools.chain(build, probe_beats(seed, match_share, built_keys))
    engine = Engine(depth, step_cycles, source)

    while not (engine.rob and engine.rob[-1].kind == reference.PROBE):
        engine.cycle()
    build_cycles = engine.edge

    for _ in range(warmup + cycles):
        engine.cycle()
    first = build_cycles + warmup

    probes = 0
    hits = 0
    latency = Counter()
    clean_latency = Counter()
    for edge, request in engine.retired:
        if edge <= first or request.kind != reference.PROBE:
            continue
        probes += 1
        hits += request.hit
        if request.rejected:
            latency[request.arrived - request.dispatched] += 1
            if request.clean and not request.conflict and not request.stalled:
                clean_latency[request.arrived - request.dispatched] += 1

    return {
        "depth": depth,
        "step_cycles": step_cycles,
        "match_share": match_share,
        "rows_per_cycle": probes / cycles,
        "hit_share": hits / probes,
        "build_cycles": build_cycles,
        "latency": latency,
        "clean_latency": clean_latency,
        "rob_peak": engine.rob_peak,
        "request_peak": max(port.peak for item in engine.slices for port in item.ports),
        "receiver_peak": max(receiver.peak for row in engine.receivers for receiver in row),
    }


def spread(histogram):
    total = sum(histogram.values())
    within = sum(count for latency, count in histogram.items() if latency <= 7)
    return (f"min {min(histogram)} median {percentile(histogram, 0.5)} "
            f"p90 {percentile(histogram, 0.9)} p99 {percentile(histogram, 0.99)} "
            f"max {max(histogram)}, {100 * within / total:.1f}% within 7")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=1000)
    args = parser.parse_args(argv)

    print(f"probe stream, a tenth matching, seed {args.seed}, "
          f"{args.cycles} cycles measured after {args.warmup} of warmup")
    print("depth  step  rows/cycle  hits   build  rob  queue  receiver  reject latency")
    results = []
    for step_cycles in (1, 2):
        for depth in (2, 4, 8):
            result = measure(depth, step_cycles, 0.1, args.seed, args.cycles, args.warmup)
            results.append(result)
            print(f"{depth:5}  {step_cycles:4}  {result['rows_per_cycle']:10.3f}  "
                  f"{result['hit_share']:.3f}  {result['build_cycles']:5}  "
                  f"{result['rob_peak']:3}  {result['request_peak']:5}  "
                  f"{result['receiver_peak']:8}  {spread(result['latency'])}")

    for result in results:
        histogram = result["latency"]
        total = sum(histogram.values())
        shares = ", ".join(f"{latency}: {100 * histogram[latency] / total:.1f}%"
                           for latency in sorted(histogram) if latency <= 12)
        beyond = sum(count for latency, count in histogram.items() if latency > 12)
        print(f"reject latency, depth {result['depth']} step {result['step_cycles']}: "
              f"{shares}, above 12: {100 * beyond / total:.1f}%")
        clean = result["clean_latency"]
        print(f"  rejects with nothing older, no conflict and ready high: "
              f"{sum(clean.values())}, latency {sorted(clean)}")

    reference_result = measure(4, 1, 0.0, args.seed, args.cycles, args.warmup)
    print(f"no matches, depth 4: {reference_result['rows_per_cycle']:.3f} rows per cycle")

    built_keys = random_keys(3800, args.seed)
    for step_cycles in (1, 2):
        result = measure(4, step_cycles, 0.1, args.seed, args.cycles, args.warmup, built_keys)
        print(f"3800 random build keys, depth 4, step {step_cycles}: "
              f"{result['rows_per_cycle']:.3f} rows per cycle, {spread(result['latency'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
