#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ufd_model as model  # noqa: E402

# TOKEN KINDS
ROW, ROUND_END, STREAM_START, ABORT, FLUSH, RESTART, CONFIG, ERROR = range(8)
END_OF_FILE = 0xF


# TOKEN STREAMS
# Random streams: settings, restarts with a past edge, cut rounds and error tokens. The noise
# is either independent per check or phenomenological (data and measurement errors).

def check_positions(distance):
    masks = model.check_masks(distance)
    return [(y, x) for y in range(model.GRID) for x in range(model.GRID) if masks[y] >> x & 1]


def random_streams(seed, streams, rate, dense):
    rng = random.Random(seed)
    tokens = []
    distance, depth, enables = 31, 32, 0xC3
    for s in range(streams):
        if s == 0 or rng.random() < 0.5:
            distance = rng.choice([3, 5, 7, 9, 11, 15, 21, 31])
            depth = rng.choice([4, 6, 8, 10, 16, 20, 32])
            enables = rng.randrange(256) if rng.random() < 0.5 else 0xC3
            tokens.append((FLUSH, 0, 0, 0))
            tokens.append((CONFIG, 0, 0, distance | depth << 8 | enables << 16))
        positions = check_positions(distance)
        round_number = 0
        tokens.append((STREAM_START, 0, 0, 0))
        for k in range(rng.randrange(1, 3 * depth)):
            density = rng.choice([0.02, 0.05, 0.1]) if dense else rate
            rows = {}
            for y, x in positions:
                if rng.random() < density:
                    rows[y] = rows.get(y, 0) | 1 << x
            for y in sorted(rows):
                tokens.append((ROW, round_number & 0xFFFF, y, rows[y]))
            if rng.random() < 0.03:
                tokens.append((ERROR, 0, 0, 0))
            if k > 0 and rng.random() < 0.02:
                tokens.append((ABORT, 0, 0, 0))
                round_number += 2
                tokens.append((STREAM_START, round_number & 0xFFFF, 0, 1))
                continue
            tokens.append((ROUND_END, round_number & 0xFFFF, 0, 0))
            round_number += 1
        tokens.append((rng.choice([FLUSH, FLUSH, RESTART]), 0, 0, 0))
    return tokens


def noisy_stream(seed, rounds, rate, distance=31, depth=32):
    rng = random.Random(seed)
    positions = set(check_positions(distance))
    tokens = [(FLUSH, 0, 0, 0), (CONFIG, 0, 0, distance | depth << 8 | 0xC3 << 16), (STREAM_START, 0, 0, 0)]
    errors = {}
    previous = {}
    for r in range(rounds):
        for y in range(distance):
            for x in range(distance):
                for check_type in (0, 1):
                    if rng.random() < rate:
                        errors[(y, x, check_type)] = errors.get((y, x, check_type), 0) ^ 1
        measured = {}
        for (y, x, check_type), flipped in errors.items():
            if flipped:
                for corner in ((y, x), (y, x + 1), (y + 1, x), (y + 1, x + 1)):
                    if (corner[0] + corner[1]) % 2 == check_type and corner in positions:
                        measured[corner] = measured.get(corner, 0) ^ 1
        for position in positions:
            if rng.random() < rate:
                measured[position] = measured.get(position, 0) ^ 1
        rows = {}
        for position in positions:
            if measured.get(position, 0) != previous.get(position, 0):
                rows[position[0]] = rows.get(position[0], 0) | 1 << position[1]
        previous = measured
        for y in sorted(rows):
            tokens.append((ROW, r & 0xFFFF, y, rows[y]))
        tokens.append((ROUND_END, r & 0xFFFF, 0, 0))
    tokens.append((FLUSH, 0, 0, 0))
    return tokens


def write_tokens(tokens, path):
    with open(path, "w") as handle:
        for kind, round_number, row, mask in tokens:
            handle.write(f"{kind:01x}{round_number:04x}{row:02x}{mask:08x}\n")
        handle.write(f"{END_OF_FILE:01x}{0:014x}\n")


def read_tokens(path):
    tokens = []
    for line in open(path):
        word = int(line, 16)
        if word >> 56 == END_OF_FILE:
            break
        tokens.append((word >> 56, word >> 40 & 0xFFFF, word >> 32 & 31, word & 0xFFFFFFFF))
    return tokens


# EXPECTED WINDOWS
# Windows follow the tokens as the window controller does; the index is modelled only as slot
# counts per class, so that a dropped row and the overflow flag can be predicted.

class Expect:
    def __init__(self):
        self.config = model.Config()
        self.defects = {}
        self.entries = []
        self.sequence = 0
        self.head = 0
        self.stream = 0
        self.fill = None
        self.error = 0
        self.overflow = 0
        self.sealed = []
        self.round_rows = []
        self.window_number = 0
        self.windows = []

    def free(self, storage_class):
        used = sum(1 for k, number, _ in self.entries if k == storage_class and number >= self.head)
        return model.SLOTS_PER_CLASS - used

    def seal(self, rounds, closed, next_sequence):
        self.sealed.append((self.stream, self.fill["first"], rounds, self.fill["past"], self.error,
                            self.overflow, closed, self.config, next_sequence))
        self.error = 0
        self.overflow = 0

    def append(self, round_number, row, mask):
        count = bin(mask).count("1")
        home = (round_number + row) % model.NUM_CLASSES
        while True:
            free = [self.free(k) for k in range(model.NUM_CLASSES)]
            if free[home] >= count:
                chosen = home
                break
            if self.sealed:
                self.process()
                continue
            roomy = max(range(model.NUM_CLASSES), key=lambda k: (free[k], -k))
            if free[roomy] >= count:
                chosen = roomy
                break
            self.overflow = 1
            return
        for x in range(model.GRID):
            if mask >> x & 1:
                key = (self.stream, round_number, row, x)
                self.defects[key] = False
                self.round_rows.append(key)
                self.entries.append((chosen, self.sequence, key))
                self.sequence += 1

    def process(self):
        while self.sealed:
            stream, first, rounds, past, error, overflow, closed, config, next_sequence = self.sealed.pop(0)
            self.head = next_sequence
            keys = sorted((k for k, consumed in self.defects.items()
                           if not consumed and k[0] == stream and first <= k[1] < first + rounds),
                          key=lambda k: (k[1], k[2], k[3]))
            points = [(k[1] - first, k[2], k[3]) for k in keys]
            commits = [closed or t < config.depth // 2 for t, _, _ in points]
            clusters = model.grow(points, config, rounds, commits, past)
            members = {}
            shapes = {}
            sides = 0
            for cluster in clusters:
                if not cluster.commit:
                    continue
                named = [keys[i] for i in cluster.members]
                name = min((k[1] & 0xFFFF, k[2], k[3]) for k in named)
                for k in named:
                    self.defects[k] = True
                    members[(k[1] & 0xFFFF, k[2], k[3])] = name
                shapes[name] = (cluster.size, cluster.parity, cluster.code, int(cluster.unfinished))
                sides += cluster.code < model.CODE_FUTURE
            end = (self.window_number, len(members), len(shapes), sides, rounds, past, overflow, error)
            self.windows.append((members, shapes, end))
            self.window_number = (self.window_number + 1) & 0xFFFF

    def run(self, tokens):
        for kind, round_number, row, mask in tokens:
            if kind == STREAM_START:
                self.stream += 1
                self.fill = dict(first=round_number, rounds=0, past=mask & 1, next=self.sequence)
                self.round_rows = []
            elif kind == ROW:
                self.append(round_number, row, mask)
            elif kind == ROUND_END:
                self.round_rows = []
                self.fill["rounds"] += 1
                half = self.config.depth // 2
                if self.fill["rounds"] == self.config.depth:
                    self.seal(self.config.depth, False, self.fill["next"])
                    self.fill = dict(first=self.fill["first"] + half, rounds=half, past=0, next=self.sequence)
                elif self.fill["rounds"] == half:
                    self.fill["next"] = self.sequence
            elif kind in (FLUSH, RESTART, ABORT):
                if kind == ABORT:
                    cut = set(self.round_rows)
                    for key in cut:
                        del self.defects[key]
                    self.entries = [e for e in self.entries if e[2] not in cut]
                    self.sequence = self.entries[-1][1] + 1 if self.entries else 0
                    self.round_rows = []
                if kind != FLUSH:
                    self.error = 1
                if self.fill is not None and self.fill["rounds"] > 0:
                    self.seal(self.fill["rounds"], True, self.sequence)
                self.fill = None
            elif kind == ERROR:
                self.error = 1
            elif kind == CONFIG:
                self.process()
                self.config = model.Config(mask & 31, mask >> 8 & 63, mask >> 16 & 255)
        self.process()
        return self.windows


# RECEIVED WINDOWS

def read_records(path):
    windows = []
    records = []
    for line in open(path):
        word = int(line, 16)
        records.append(word)
        if word >> 62 == model.REC_WINDOW_END:
            windows.append(records)
            records = []
    return windows, records


def received_window(records):
    ids = {}
    for word in records:
        if word >> 62 == model.REC_DEFECT:
            ids[(word >> 46 & 0xFFFF, word >> 41 & 31, word >> 36 & 31)] = word & 0x7FF
    names = {}
    for key, cluster in ids.items():
        names[cluster] = min(names.get(cluster, key), key)
    members = {key: names[cluster] for key, cluster in ids.items()}
    shapes = {}
    end = None
    for word in records:
        if word >> 62 == model.REC_CLUSTER:
            shapes[names.get(word & 0x7FF, ("unknown", word & 0x7FF))] = (
                word >> 35 & 0x7FF, word >> 34 & 1, word >> 30 & 15, word >> 29 & 1)
        elif word >> 62 == model.REC_WINDOW_END:
            end = (word >> 46 & 0xFFFF, word >> 35 & 0x7FF, word >> 24 & 0x7FF, word >> 13 & 0x7FF,
                   word >> 7 & 63, word >> 6 & 1, word >> 1 & 1, word & 1)
    return members, shapes, end


def compare(expected, received, leftover):
    faults = []
    for number, (members, shapes, end) in enumerate(expected):
        if number >= len(received):
            faults.append(f"window {number} missing")
            break
        got_members, got_shapes, got_end = received_window(received[number])
        if got_members != members:
            faults.append(f"window {number}: defect to cluster map differs")
        if got_shapes != shapes:
            faults.append(f"window {number}: cluster shapes differ")
        if got_end != end:
            faults.append(f"window {number}: WINDOW_END {got_end}, expected {end}")
    if len(received) > len(expected) or leftover:
        faults.append("records after the last expected window")
    return faults


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("make")
    make.add_argument("tokens")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--streams", type=int, default=3)
    make.add_argument("--rate", type=float, default=0.01)
    make.add_argument("--dense", action="store_true")
    make.add_argument("--noise-rounds", type=int, default=0)
    check = sub.add_parser("check")
    check.add_argument("tokens")
    check.add_argument("records")
    args = parser.parse_args()

    if args.command == "make":
        if args.noise_rounds:
            tokens = noisy_stream(args.seed, args.noise_rounds, args.rate)
        else:
            tokens = random_streams(args.seed, args.streams, args.rate, args.dense)
        write_tokens(tokens, args.tokens)
        return 0
    expected = Expect().run(read_tokens(args.tokens))
    received, leftover = read_records(args.records)
    faults = compare(expected, received, leftover)
    for fault in faults[:10]:
        print(fault)
    print(f"{len(expected)} windows expected, {len(received)} received: {'match' if not faults else 'MISMATCH'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
