#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

# PACKETS
KIND_SYNDROME = 0x8
KIND_CONFIG = 0x9
KIND_FLUSH = 0xA
PAYLOAD_BEATS = 8

# RECORDS
REC_DEFECT = 0
REC_CLUSTER = 1
REC_WINDOW_END = 2
RESET_MARKER = 0xC000000000000000
END_MARKER = 0xFFFFFFFFFFFFFFFF

# BOUNDARY CODES
CODE_FUTURE = 8
CODE_PAST = 9
CODE_NONE = 15
SIDE_WEST = 0
SIDE_EAST = 1
SIDE_NORTH = 2
SIDE_SOUTH = 3

# SIZES
MAX_GROWTH_ROUNDS = 63
NUM_CLASSES = 4
SLOTS_PER_CLASS = 510
GRID = 32

# STIMULUS STEPS
OP_BEAT = 0
OP_IDLE = 1
OP_LINK_RESET = 2
OP_CORE_RESET = 3
OP_BOTH_RESET = 4
OP_DRAIN = 5
OP_READY = 6
OP_BOUND = 7
OP_SCAN_MODE = 9
OP_END = 15


@dataclass(frozen=True)
class Config:
    distance: int = 31
    depth: int = 32
    enables: int = 0xC3


def config_is_legal(distance, depth):
    return distance % 2 == 1 and 3 <= distance <= 31 and depth % 2 == 0 and 4 <= depth <= 32


def is_check(distance, y, x):
    if y > distance or x > distance:
        return False
    check_type = (x + y) & 1
    if 1 <= y <= distance - 1 and 1 <= x <= distance - 1:
        return True
    if y in (0, distance) and check_type == 0 and 1 <= x <= distance - 1:
        return True
    if x in (0, distance) and check_type == 1 and 1 <= y <= distance - 1:
        return True
    return False


def check_masks(distance):
    masks = []
    for y in range(GRID):
        mask = 0
        for x in range(GRID):
            if is_check(distance, y, x):
                mask |= 1 << x
        masks.append(mask)
    return masks


# RECORD FORMATS

def defect_record(round_number, y, x, cluster_id):
    return (REC_DEFECT << 62) | ((round_number & 0xFFFF) << 46) | (y << 41) | (x << 36) | cluster_id


def cluster_record(window, size, parity, code, unfinished, cluster_id):
    return ((REC_CLUSTER << 62) | ((window & 0xFFFF) << 46) | (size << 35) | (parity << 34)
            | (code << 30) | (int(unfinished) << 29) | cluster_id)


def window_end_record(window, defects, clusters, side_clusters, rounds, past_edge, overflow, error):
    return ((REC_WINDOW_END << 62) | ((window & 0xFFFF) << 46) | (defects << 35) | (clusters << 24)
            | (side_clusters << 13) | (rounds << 7) | (int(past_edge) << 6) | (int(overflow) << 1)
            | int(error))


def decode_record(word):
    kind = word >> 62
    if word == RESET_MARKER:
        return {"kind": "RESET"}
    if kind == REC_DEFECT:
        return {"kind": "DEFECT", "round": (word >> 46) & 0xFFFF, "y": (word >> 41) & 31,
                "x": (word >> 36) & 31, "id": word & 0x7FF}
    if kind == REC_CLUSTER:
        return {"kind": "CLUSTER", "window": (word >> 46) & 0xFFFF, "size": (word >> 35) & 0x7FF,
                "parity": (word >> 34) & 1, "code": (word >> 30) & 15, "unfinished": (word >> 29) & 1,
                "id": word & 0x7FF}
    return {"kind": "WINDOW_END", "window": (word >> 46) & 0xFFFF, "defects": (word >> 35) & 0x7FF,
            "clusters": (word >> 24) & 0x7FF, "side_clusters": (word >> 13) & 0x7FF,
            "rounds": (word >> 7) & 63, "past_edge": (word >> 6) & 1, "overflow": (word >> 1) & 1,
            "error": word & 1}


# CLUSTERING

@dataclass
class Defect:
    round_number: int
    stream_round: int
    y: int
    x: int
    ident: int = 0
    consumed: bool = False

    @property
    def check_type(self):
        return (self.x + self.y) & 1


@dataclass
class Cluster:
    members: list
    size: int
    parity: int
    commit: bool
    code: int
    unfinished: bool
    radius: int


def boundary_distances(t, y, x, check_type, config, rounds, past_edge):
    distance = config.distance
    sides = ((SIDE_WEST, x), (SIDE_EAST, distance - x), (SIDE_NORTH, y), (SIDE_SOUTH, distance - y))
    reach = []
    for side, span in sides:
        if config.enables >> (4 * check_type + side) & 1:
            reach.append((span, 4 * check_type + side))
    reach.append((rounds - t, CODE_FUTURE))
    if past_edge:
        reach.append((t + 1, CODE_PAST))
    return reach


# Points are (t, y, x) in window rounds; a cluster lists its members by point index.
def grow(points, config, rounds, commits, past_edge, trace=None):
    count = len(points)
    parent = list(range(count))
    size = [1] * count
    parity = [1] * count
    commit = [bool(c) for c in commits]
    code = [CODE_NONE] * count
    radius = [0] * count
    unfinished = [False] * count

    def find(i):
        root = i
        while parent[root] != root:
            root = parent[root]
        while parent[i] != root:
            parent[i], i = root, parent[i]
        return root

    buckets = {}
    for i, (t, y, x) in enumerate(points):
        buckets.setdefault(((x + y) & 1, t), []).append(i)
    reach = [boundary_distances(t, y, x, (x + y) & 1, config, rounds, past_edge)
             for (t, y, x) in points]

    for g in range(1, MAX_GROWTH_ROUNDS + 1):
        root_of = [find(i) for i in range(count)]
        active = {r for r in set(root_of) if parity[r] and code[r] == CODE_NONE}
        if not active:
            break
        for r in active:
            radius[r] = g

        # pairs and contacts with the radii of the round
        pairs = []
        contacts = {}
        bound_requests = 0
        for a in range(count):
            root_a = root_of[a]
            if root_a not in active:
                continue
            t, y, x = points[a]
            check_type = (x + y) & 1
            reached = [boundary for span, boundary in reach[a] if 2 * span <= g]
            if reached:
                bound_requests += 1
                contacts[root_a] = min([contacts.get(root_a, CODE_NONE)] + reached)
            for t2 in range(max(0, t - g), min(rounds - 1, t + g) + 1):
                left = g - abs(t2 - t)
                for b in buckets.get((check_type, t2), ()):
                    root_b = root_of[b]
                    if root_b == root_a:
                        continue
                    _, y2, x2 = points[b]
                    spread = max(abs(y2 - y), abs(x2 - x))
                    if spread > left:
                        continue
                    if 2 * (abs(t2 - t) + spread) <= g + radius[root_b]:
                        pairs.append((a, b))
        if trace is not None:
            trace.append({"round": g, "roots": root_of, "active": sorted(active),
                          "radius": {r: radius[r] for r in set(root_of)}, "pairs": list(pairs),
                          "contacts": dict(contacts), "bound_requests": bound_requests})

        # connected components of the round
        for root, boundary in contacts.items():
            code[root] = min(code[root], boundary)
        for a, b in pairs:
            root_a = find(a)
            root_b = find(b)
            if root_a == root_b:
                continue
            if root_b < root_a:
                root_a, root_b = root_b, root_a
            parent[root_b] = root_a
            size[root_a] += size[root_b]
            parity[root_a] ^= parity[root_b]
            commit[root_a] = commit[root_a] or commit[root_b]
            code[root_a] = min(code[root_a], code[root_b])
            radius[root_a] = g

    clusters = {}
    for i in range(count):
        clusters.setdefault(find(i), []).append(i)
    result = []
    for root, members in clusters.items():
        if parity[root] and code[root] == CODE_NONE:
            code[root] = CODE_FUTURE
            unfinished[root] = True
        result.append(Cluster(members=sorted(members), size=size[root], parity=parity[root],
                              commit=commit[root], code=code[root], unfinished=unfinished[root],
                              radius=radius[root]))
    result.sort(key=lambda c: c.members[0])
    return result


# SPATIAL INDEX

class SpatialIndex:
    def __init__(self):
        self.entries = [deque() for _ in range(NUM_CLASSES)]
        self.tail = [0] * NUM_CLASSES

    def free(self, storage_class):
        return SLOTS_PER_CLASS - len(self.entries[storage_class])

    def place(self, round_number, row, count):
        home = (round_number + row) % NUM_CLASSES
        if self.free(home) >= count:
            return home
        best = max(range(NUM_CLASSES), key=lambda k: (self.free(k), -k))
        if self.free(best) >= count:
            return best
        return None

    def append(self, storage_class, defect):
        slot = self.tail[storage_class] % SLOTS_PER_CLASS
        self.tail[storage_class] += 1
        defect.ident = (storage_class << 9) | slot
        self.entries[storage_class].append(defect)

    def release_before(self, stream_round):
        for entries in self.entries:
            while entries and entries[0].stream_round < stream_round:
                entries.popleft()

    def release_all(self):
        for entries in self.entries:
            entries.clear()

    def remove_round(self, stream_round):
        for k, entries in enumerate(self.entries):
            while entries and entries[-1].stream_round == stream_round:
                entries.pop()
                self.tail[k] -= 1

    def live(self):
        return [e for entries in self.entries for e in entries if not e.consumed]

    def stored(self):
        return [e for entries in self.entries for e in entries]


# ENGINE

STREAM_START = "start"
STREAM_RUNNING = "running"
STREAM_RELOAD = "reload"


@dataclass
class Packet:
    round_number: int
    reload: bool
    stream_round: int
    beats: int = 0


@dataclass
class WindowLog:
    number: int
    config: Config
    rounds: int
    past_edge: bool
    committed_all: bool
    defects: list
    points: list
    clusters: list
    stored_rows: dict
    redirected_rows: int
    dropped_rows: int
    home_demand: list
    overflow: bool
    error: bool
    trace: list = field(default_factory=list)


class Engine:
    def __init__(self, keep_trace=False):
        self.records = []
        self.windows = []
        self.keep_trace = keep_trace
        self.reset_core(marker=False)

    def reset_core(self, marker=True):
        self.config = Config()
        self.masks = check_masks(self.config.distance)
        self.window_number = 0
        self.error = False
        self.overflow = False
        self.redirected_rows = 0
        self.dropped_rows = 0
        self.home_demand = [0] * NUM_CLASSES
        self.index = SpatialIndex()
        self.previous = [0] * GRID
        self.packet = None
        self.state = STREAM_START
        self.expected_round = 0
        self.stream_rounds = 0
        self.windows_sealed = 0
        self.past_edge = False
        if marker:
            self.records.append(RESET_MARKER)

    def reset_link(self):
        if self.packet is not None:
            self.cut_packet()

    # framing

    def beat(self, data):
        header = (data >> 127) & 1
        if self.packet is not None:
            if not header:
                self.payload(data)
                return
            self.cut_packet()
        if not header:
            self.error = True
            return
        kind = (data >> 124) & 15
        if kind == KIND_SYNDROME:
            self.syndrome_header(data & 0xFFFF)
        elif kind == KIND_CONFIG:
            self.config_packet(data & 31, (data >> 8) & 63, (data >> 16) & 0xFF)
        elif kind == KIND_FLUSH:
            self.end_stream()
        else:
            self.error = True

    def config_packet(self, distance, depth, enables):
        if not config_is_legal(distance, depth):
            self.error = True
            return
        self.end_stream()
        self.config = Config(distance, depth, enables)
        self.masks = check_masks(distance)

    def syndrome_header(self, round_number):
        if self.state == STREAM_RUNNING and round_number != self.expected_round:
            self.restart()
        elif self.state == STREAM_START and round_number != 0:
            self.restart()
        elif self.state == STREAM_START:
            self.begin_stream(past_edge=False)
        self.packet = Packet(round_number, self.state == STREAM_RELOAD, self.stream_rounds)

    def payload(self, data):
        packet = self.packet
        for i in range(4):
            y = 4 * packet.beats + i
            row = (data >> (32 * i)) & self.masks[y]
            if not packet.reload:
                self.append_row(packet, y, row ^ self.previous[y])
            self.previous[y] = row
        packet.beats += 1
        if packet.beats < PAYLOAD_BEATS:
            return
        self.packet = None
        self.expected_round = (packet.round_number + 1) & 0xFFFF
        if packet.reload:
            self.begin_stream(past_edge=True)
            return
        self.stream_rounds += 1
        half = self.config.depth // 2
        if self.stream_rounds == self.windows_sealed * half + self.config.depth:
            self.seal(self.config.depth, committed_all=False)

    def cut_packet(self):
        packet = self.packet
        self.packet = None
        if not packet.reload:
            self.index.remove_round(packet.stream_round)
        self.restart()

    # streams

    def begin_stream(self, past_edge):
        self.state = STREAM_RUNNING
        self.stream_rounds = 0
        self.windows_sealed = 0
        self.past_edge = past_edge

    def restart(self):
        self.error = True
        self.end_stream()
        self.state = STREAM_RELOAD

    def end_stream(self):
        if self.state == STREAM_RUNNING:
            first = self.windows_sealed * (self.config.depth // 2)
            if self.stream_rounds > first:
                self.seal(self.stream_rounds - first, committed_all=True)
        self.previous = [0] * GRID
        self.state = STREAM_START
        self.expected_round = 0

    def append_row(self, packet, y, bits):
        if not bits:
            return
        count = bin(bits).count("1")
        self.home_demand[(packet.round_number + y) % NUM_CLASSES] += count
        storage_class = self.index.place(packet.round_number, y, count)
        if storage_class is None:
            self.overflow = True
            self.dropped_rows += 1
            return
        if storage_class != (packet.round_number + y) % NUM_CLASSES:
            self.redirected_rows += 1
        for x in range(GRID):
            if bits >> x & 1:
                self.index.append(storage_class, Defect(packet.round_number, packet.stream_round, y, x))

    # windows

    def seal(self, rounds, committed_all):
        config = self.config
        half = config.depth // 2
        first = self.windows_sealed * half
        past_edge = self.past_edge and self.windows_sealed == 0
        defects = sorted(self.index.live(), key=lambda e: (e.stream_round, e.y, e.x))
        for e in defects:
            assert first <= e.stream_round < first + rounds
        points = [(e.stream_round - first, e.y, e.x) for e in defects]
        commits = [committed_all or t < half for (t, _, _) in points]
        trace = [] if self.keep_trace else None
        clusters = grow(points, config, rounds, commits, past_edge, trace)

        committed = [c for c in clusters if c.commit]
        number = self.window_number
        for c in committed:
            members = [defects[i] for i in c.members]
            cluster_id = members[0].ident
            self.records.append(cluster_record(number, c.size, c.parity, c.code, c.unfinished,
                                               cluster_id))
            for e in members:
                self.records.append(defect_record(e.round_number, e.y, e.x, cluster_id))
                e.consumed = True
        self.records.append(window_end_record(
            number, sum(c.size for c in committed), len(committed),
            sum(1 for c in committed if c.code < CODE_FUTURE), rounds, past_edge,
            self.overflow, self.error))

        stored_rows = {}
        for e in self.index.stored():
            key = (e.stream_round - first, e.y)
            stored_rows[key] = stored_rows.get(key, 0) + 1
        self.windows.append(WindowLog(
            number=number, config=config, rounds=rounds, past_edge=past_edge,
            committed_all=committed_all, defects=defects, points=points, clusters=clusters,
            stored_rows=stored_rows, redirected_rows=self.redirected_rows,
            dropped_rows=self.dropped_rows, home_demand=list(self.home_demand),
            overflow=self.overflow, error=self.error, trace=trace or []))

        # advance
        self.window_number = (number + 1) & 0xFFFF
        self.windows_sealed += 1
        self.error = False
        self.overflow = False
        self.redirected_rows = 0
        self.dropped_rows = 0
        self.home_demand = [0] * NUM_CLASSES
        if committed_all:
            self.index.release_all()
        else:
            self.index.release_before(first + half)

    # steps

    def step(self, op, arg, data):
        if op == OP_BEAT:
            self.beat(data)
        elif op == OP_LINK_RESET:
            self.reset_link()
        elif op in (OP_CORE_RESET, OP_BOTH_RESET):
            self.reset_core()
        elif op in (OP_IDLE, OP_DRAIN, OP_READY, OP_BOUND, OP_SCAN_MODE, OP_END):
            pass
        else:
            raise ValueError(f"unknown step op {op}")


def run_steps(steps, keep_trace=False):
    engine = Engine(keep_trace)
    for op, arg, data in steps:
        if op == OP_END:
            break
        engine.step(op, arg, data)
    return engine


# FILES

def read_hex_lines(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {line.strip()!r}") from None
    return words


def read_stim(path):
    steps = []
    for word in read_hex_lines(path):
        steps.append((word >> 140, (word >> 128) & 0xFFF, word & ((1 << 128) - 1)))
    if not steps or steps[-1][0] != OP_END:
        raise ValueError(f"{path}: last step is not END")
    return steps


def format_exp(records, header=()):
    lines = [f"// {text}" for text in header]
    lines += [f"{word:016X}" for word in records]
    lines.append(f"{END_MARKER:016X}")
    return "\n".join(lines) + "\n"


def summary(engine):
    lines = []
    for w in engine.windows:
        committed = [c for c in w.clusters if c.commit]
        lines.append(
            f"window {w.number:5d}  R {w.rounds:2d}  defects {len(w.defects):4d}  "
            f"committed {sum(c.size for c in committed):4d} in {len(committed):3d} clusters  "
            f"growth rounds {len(w.trace) if w.trace else '-':>2}  home max {max(w.home_demand):3d}  "
            f"redirected rows {w.redirected_rows}  "
            f"dropped rows {w.dropped_rows}  past {int(w.past_edge)}  ovf {int(w.overflow)}  "
            f"err {int(w.error)}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a stimulus file.")
    parser.add_argument("stim")
    parser.add_argument("-o", "--output", help="expected-record file to write (default: stdout)")
    parser.add_argument("--summary", action="store_true", help="print one line a window to stderr")
    args = parser.parse_args(argv)

    engine = run_steps(read_stim(args.stim), keep_trace=args.summary)
    text = format_exp(engine.records)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.summary:
        print(summary(engine), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
