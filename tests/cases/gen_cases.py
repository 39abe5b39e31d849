#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import ufd_model as model  # noqa: E402

SCRIPT = "tests/cases/gen_cases.py"


# BEATS

def header(kind, fields=0):
    return (1 << 127) | (kind << 124) | fields


def syndrome_header(round_number, reserved=0):
    return header(model.KIND_SYNDROME, (round_number & 0xFFFF) | reserved)


def config_header(distance, depth, enables=0xC3):
    return header(model.KIND_CONFIG, distance | (depth << 8) | (enables << 16))


def flush_header():
    return header(model.KIND_FLUSH)


def payload_beats(rows):
    beats = []
    for b in range(model.PAYLOAD_BEATS):
        word = 0
        for i in range(4):
            word |= rows[4 * b + i] << (32 * i)
        beats.append(word)
    return beats


class Stimulus:
    def __init__(self):
        self.steps = []

    def beat(self, data, gap=0):
        assert 0 <= gap < 4096
        self.steps.append((model.OP_BEAT, gap, data))

    def idle(self, blocks=1):
        self.steps.append((model.OP_IDLE, blocks, 0))

    def link_reset(self, offset=0):
        self.steps.append((model.OP_LINK_RESET, offset, 0))

    def core_reset(self, offset=0):
        self.steps.append((model.OP_CORE_RESET, offset, 0))

    def both_reset(self, offset=0):
        self.steps.append((model.OP_BOTH_RESET, offset, 0))

    def drain(self):
        self.steps.append((model.OP_DRAIN, 0, 0))

    def ready(self, pattern):
        self.steps.append((model.OP_READY, pattern, 0))

    def scan_mode(self, value):
        self.steps.append((model.OP_SCAN_MODE, value, 0))

    def bound(self, cycles, relative=False):
        assert 0 < cycles < 1 << 32
        self.steps.append((model.OP_BOUND, int(relative), cycles))

    def end(self):
        self.steps.append((model.OP_END, 0, 0))

    def text(self, header_lines):
        lines = [f"// {line}" for line in header_lines]
        lines += [f"{op:01X}{arg:03X}{data:032X}" for op, arg, data in self.steps]
        return "\n".join(lines) + "\n"


# SYNDROME SOURCE

class Sender:
    def __init__(self, stim, distance=31, rng=None):
        self.stim = stim
        self.rng = rng or random.Random(0)
        self.set_distance(distance)
        self.new_stream()

    def set_distance(self, distance):
        self.distance = distance
        self.masks = model.check_masks(distance)

    def new_stream(self, first_round=0):
        self.syndrome = [0] * model.GRID
        self.round = first_round

    def config(self, distance, depth, enables=0xC3, gap=0):
        self.stim.beat(config_header(distance, depth, enables), gap)
        if model.config_is_legal(distance, depth):
            self.set_distance(distance)
            self.new_stream()

    def flush(self, gap=0):
        self.stim.beat(flush_header(), gap)
        self.new_stream()

    def send(self, flips=(), rows=None, gap=0, payload_gap=0, beats=8, garbage=False, reserved=0):
        if rows is None:
            rows = list(self.syndrome)
            for y, x in flips:
                assert self.masks[y] >> x & 1, f"({y}, {x}) is no check at d={self.distance}"
                rows[y] ^= 1 << x
        self.syndrome = rows
        sent = list(rows)
        if garbage:
            for y in range(model.GRID):
                spare = ~self.masks[y] & 0xFFFFFFFF
                if y % 4 == 3:
                    spare &= 0x7FFFFFFF
                sent[y] |= self.rng.getrandbits(32) & spare
        self.stim.beat(syndrome_header(self.round, reserved), gap)
        for b, word in enumerate(payload_beats(sent)[:beats]):
            self.stim.beat(word, payload_gap if b == 0 else 0)
        self.round = (self.round + 1) & 0xFFFF
        return beats == 8

    def rest_of_round(self, first_beat):
        for word in payload_beats(self.syndrome)[first_beat:]:
            self.stim.beat(word)


class PhenomenologicalNoise:
    """Rotated surface code: independent X and Z errors on every data qubit and
    flips of every reported check value, each with its own rate per round."""

    def __init__(self, distance, data_rate, measurement_rate, rng):
        self.rng = rng
        self.data_rate = data_rate
        self.measurement_rate = measurement_rate
        self.checks = [(y, x) for y in range(distance + 1) for x in range(distance + 1)
                       if model.is_check(distance, y, x)]
        self.flips = []
        for qy in range(distance):
            for qx in range(distance):
                corners = [(qy, qx), (qy, qx + 1), (qy + 1, qx), (qy + 1, qx + 1)]
                for error_type in (0, 1):
                    touched = [(y, x) for y, x in corners
                               if (x + y) & 1 == error_type and model.is_check(distance, y, x)]
                    self.flips.append(touched)
        self.state = [0] * model.GRID

    def next_round(self):
        for touched in self.flips:
            if self.rng.random() < self.data_rate:
                for y, x in touched:
                    self.state[y] ^= 1 << x
        rows = list(self.state)
        for y, x in self.checks:
            if self.rng.random() < self.measurement_rate:
                rows[y] ^= 1 << x
        return rows


# CASES

def case_workload():
    stim = Stimulus()
    sender = Sender(stim, 31)
    noise = PhenomenologicalNoise(31, 0.001, 0.001, random.Random(20250101))
    stim.ready(0)
    for r in range(176):
        sender.send(rows=noise.next_round(), gap=303 + (r & 1))
    sender.flush(gap=303)
    stim.end()
    return stim, "d=31, W=32, 0.1% phenomenological noise, one round per us, 176 rounds, then FLUSH"


def case_config_flush():
    stim = Stimulus()
    sender = Sender(stim, 31, random.Random(11))

    # d=31, W=8, CONFIG while window 0 is sealed
    sender.config(31, 8)
    plan = {1: [(10, 26), (16, 15)], 2: [(3, 21)], 5: [(20, 20)], 6: [(20, 20), (3, 20)]}
    for r in range(8):
        sender.send(plan.get(r, ()))
    sender.config(15, 16, 0xC3, gap=1)

    # d=15, W=16, FLUSH mid-stream, junk outside the check positions
    plan = {0: [(7, 7)], 3: [(2, 12)], 4: [(2, 12)], 8: [(12, 3), (11, 4)]}
    for r in range(10):
        sender.send(plan.get(r, ()), garbage=True)
    sender.flush()

    # d=15, W=16, CONFIG while window 0 grows
    plan = {1: [(7, 7)], 2: [(6, 8)], 3: [(5, 11)], 9: [(9, 5)], 12: [(8, 8)], 13: [(8, 8)]}
    for r in range(16):
        sender.send(plan.get(r, ()))
    sender.config(21, 12, 0xFF, gap=200)

    # d=21, W=12, new settings
    plan = {0: [(1, 10)], 2: [(10, 10), (17, 18)], 5: [(19, 12)], 6: [(10, 10)]}
    for r in range(8):
        sender.send(plan.get(r, ()))
    sender.flush()
    stim.drain()
    stim.end()
    return stim, "CONFIG during a seal and during growth, FLUSH mid-stream, rounds at new settings"


def dense_rows(rng, extra_rows, skipped_rows, heavy_class):
    rows = {}
    keys = [(t, y) for t in range(32) for y in range(32)]
    heavy = [k for k in keys if (k[0] + k[1]) % 4 == heavy_class]
    rng.shuffle(heavy)
    four = set(heavy[:extra_rows])
    light = [k for k in keys if (k[0] + k[1]) % 4 != heavy_class]
    rng.shuffle(light)
    empty = set(light[:skipped_rows])
    masks = model.check_masks(31)
    for t, y in keys:
        if (t, y) in empty:
            continue
        pairs = 2 if (t, y) in four else 1
        taken = set()
        flips = []
        while len(flips) < 2 * pairs:
            x = rng.randrange(0, 30)
            if masks[y] >> x & 1 and masks[y] >> (x + 2) & 1 and not {x, x + 2} & taken:
                taken |= {x, x + 2}
                flips += [(y, x), (y, x + 2)]
        rows[(t, y)] = flips
    return rows


def case_dense():
    stim = Stimulus()
    rng = random.Random(2040)
    sender = Sender(stim, 31, rng)
    stim.ready(0)
    for extra_rows, skipped_rows in ((32, 48), (32, 0)):
        rows = dense_rows(rng, extra_rows, skipped_rows, heavy_class=0)
        for t in range(32):
            flips = [f for y in range(32) for f in rows.get((t, y), ())]
            sender.send(flips)
        sender.flush()
        stim.drain()
    stim.end()
    return stim, "2,016 defects with class 0 over 510, then 2,112 defects past the bound"


def case_resets():
    stim = Stimulus()
    rng = random.Random(303)
    sender = Sender(stim, 9, rng)
    noise = PhenomenologicalNoise(9, 0.03, 0.03, rng)

    def noisy(count):
        for _ in range(count):
            sender.send(rows=noise.next_round())

    # link reset alone in mid-packet, the sender finishes its packet
    sender.config(9, 8)
    noisy(6)
    sender.send(rows=noise.next_round(), beats=3)
    stim.idle(1)
    stim.link_reset(0)
    sender.rest_of_round(3)
    noisy(4)
    sender.flush()
    stim.drain()

    # link reset alone between packets
    noisy(4)
    stim.idle(1)
    stim.link_reset(5)
    noisy(3)
    sender.flush()
    stim.drain()

    # core reset alone in mid-packet, the sender goes on with its stream
    noisy(5)
    stim.drain()
    sender.send(beats=4)
    stim.core_reset(0)
    sender.rest_of_round(4)
    noisy(7)
    sender.flush()
    stim.drain()

    # core reset alone between packets, traffic right after it
    noisy(3)
    stim.core_reset(2)
    sender.config(9, 8)
    noisy(4)
    sender.flush()
    stim.drain()

    # both resets in mid-packet and between packets
    noisy(3)
    stim.drain()
    sender.send([(4, 4)], beats=5)
    stim.both_reset(1)
    sender.config(9, 8)
    noisy(3)
    sender.flush()
    stim.drain()
    noisy(2)
    stim.idle(1)
    stim.both_reset(0)
    noisy(2)
    sender.flush()
    stim.drain()

    # assertion walked over every link cycle after a payload beat in mid-packet
    for reset in (stim.link_reset, stim.core_reset, stim.both_reset):
        for offset in range(8):
            sender.config(9, 8)
            sender.send([(2, 2), (5, 5)])
            stim.idle(1)
            sender.send([(2, 2)], beats=2, payload_gap=16)
            reset(offset)
            sender.send([(6, 6)])
            sender.send([(7, 3)])
            sender.flush()
            stim.drain()
    stim.end()
    return stim, "link, core and both resets in mid-packet and between packets, assertion walk"


def case_errors():
    stim = Stimulus()
    rng = random.Random(404)
    sender = Sender(stim, 11, rng)
    noise = PhenomenologicalNoise(11, 0.02, 0.02, rng)

    def noisy(count):
        for _ in range(count):
            sender.send(rows=noise.next_round())

    sender.config(11, 8)
    noisy(3)
    stim.beat(header(0xB))
    stim.beat(header(0xC, rng.getrandbits(120)))
    noisy(2)
    for kind in (0xD, 0xE, 0xF):
        stim.beat(header(kind, rng.getrandbits(100)))
    noisy(1)

    # stray payload beats
    stim.beat(rng.getrandbits(127))
    stim.beat(0)
    noisy(4)

    # illegal CONFIG packets, the stream goes on
    for distance, depth in ((10, 8), (1, 8), (0, 8), (11, 7), (11, 2), (11, 34), (3, 0), (31, 63)):
        stim.beat(config_header(distance, depth))
    noisy(2)

    # round-number gap
    sender.round += 2
    noisy(7)

    # SYNDROME header in place of a payload beat
    sender.send(beats=3)
    noisy(5)

    # FLUSH header in place of a payload beat, then reserved header bits
    sender.send(beats=5)
    sender.flush()
    for r in range(4):
        sender.send(rows=noise.next_round(), reserved=rng.getrandbits(108) << 16)
    sender.flush()
    stim.drain()
    stim.end()
    return stim, "round gap, unknown kinds, stray payload, illegal CONFIG, header in place of payload"


def case_backpressure():
    stim = Stimulus()
    rng = random.Random(505)
    sender = Sender(stim, 13, rng)
    noise = PhenomenologicalNoise(13, 0.02, 0.02, rng)
    sender.config(13, 8)
    for r in range(28):
        if r == 8:
            stim.ready(2)
        elif r == 14:
            stim.ready(1)
        elif r == 20:
            stim.ready(3)
        sender.send(rows=noise.next_round())
    sender.flush()
    stim.ready(2)
    sender.config(13, 8)
    for r in range(8):
        sender.send(rows=noise.next_round())
    sender.flush()
    stim.ready(0)
    stim.drain()
    stim.end()
    return stim, "clu_ready held low for 2,000 cycles, random 50% and 10%"


def case_sides():
    stim = Stimulus()
    sender = Sender(stim, 31)

    # R7: no side for type 1, lone type-1 defect at t=0
    sender.config(31, 32, 0x03)
    for r in range(32):
        sender.send({0: [(16, 15)], 3: [(16, 2)]}.get(r, ()))
    sender.flush()

    # every side enabled, cut window with the partner in the missing round
    sender.config(15, 8, 0xFF)
    sides = [(5, 1), (10, 14), (1, 9), (14, 4), (10, 1), (3, 14), (1, 4), (14, 9)]
    plan = {1: sides + [(7, 7)], 2: [(7, 7)], 4: [(8, 10)]}
    for r in range(5):
        sender.send(plan.get(r, ()))
    sender.flush()

    # reload window, defect at t=0 against the past edge
    for r in range(3):
        sender.send({1: [(4, 6)]}.get(r, ()))
    sender.round = 5
    sender.send()
    for r in range(4):
        sender.send({0: [(7, 7)], 2: [(8, 12)]}.get(r, ()))
    sender.flush()
    stim.drain()
    stim.end()
    return stim, "no side for one type (R7), side codes, future edge of a cut window, past edge"


def case_long_rows():
    stim = Stimulus()
    sender = Sender(stim, 31)
    sender.config(31, 8)

    def row(y, first, count):
        return [(y, first + 2 * i) for i in range(count)]

    plan = {
        1: row(10, 4, 3) + row(14, 3, 4),
        2: row(10, 4, 3) + row(11, 2, 5) + [(20, 20)],
        3: row(12, 6, 8) + row(12, 7, 3),
        4: row(12, 6, 8) + row(13, 1, 6) + row(9, 12, 7),
        5: row(11, 2, 5) + row(16, 10, 8),
        6: row(13, 1, 6) + [(12, 26)],
        7: row(16, 10, 8) + row(20, 4, 3),
        9: row(8, 2, 8) + row(8, 3, 8),
        10: row(8, 2, 8) + [(9, 19)],
        11: row(8, 3, 8),
    }
    for r in range(14):
        sender.send(plan.get(r, ()))
    sender.flush()
    stim.drain()
    stim.end()
    return stim, "rows of three to eight defects of one type (R10)"


REVIEW_SIX = {"a1": (10, 10, 10), "a2": (11, 10, 10), "b": (13, 10, 10), "c": (10, 10, 12),
              "e1": (10, 10, 8), "e2": (9, 10, 8)}
REVIEW_FAR = (5, 25, 25)


def review_six(stim):
    sender = Sender(stim, 31)
    plan = {}
    for t, y, x in list(REVIEW_SIX.values()) + [REVIEW_FAR]:
        plan.setdefault(t, []).append((y, x))
    for r in range(32):
        sender.send(plan.get(r, ()))
    sender.flush()
    stim.drain()


def review_flag(stim):
    sender = Sender(stim, 15)
    sender.config(15, 8)
    for r in range(8):
        sender.send({1: [(7, 7)], 5: [(3, 10)]}.get(r, ()))
    sender.round += 1
    for r in range(5):
        sender.send({1: [(6, 6)]}.get(r, ()))
    sender.flush()
    stim.drain()


def case_review():
    stim = Stimulus()
    review_six(stim)
    review_flag(stim)
    stim.end()
    return stim, ("six-defect review case a1, a2, b, c, e1, e2 with a far defect (windows 0 and 1), then a round "
                  "gap while window 2 grows: the error goes on window 3 only")


# The type 1 pair LATE_PAIR first meets in growth round 33, when both radii are above 32, one round
# before its later defect reaches the future edge, so a merge missed in round 33 changes the pair's
# code. The type 0 defects around it make the earlier defect of the pair the third active defect that
# the search hands out in round 33, whichever class the search reads first, and put the later defect
# second in its row.
LATE_PAIR = ((13, 3, 0), (15, 24, 31))


def case_late_merge():
    stim = Stimulus()
    sender = Sender(stim, 31)
    sender.config(31, 32, 0x00)
    plan = {12: [(0, 2)], 13: [(3, 0)], 14: [(1, 1), (2, 2)], 15: [(23, 21), (24, 20), (24, 31)]}
    for r in range(32):
        sender.send(plan.get(r, ()))
    sender.flush()
    stim.drain()
    stim.end()
    return stim, "a pair that first meets in growth round 33, one round before the future edge"


# CYCLE BOUNDS
SEAL_CYCLES = 300               # the seal of a window, about 300 cycles
PHASE_PATH = 9                  # a query or a find, issue to result
HOP_CYCLES = 2                  # one root-table read and one compare
SLOT_PERIOD = 5                 # F: four lane slots and the service slot
ENTRY_CYCLES = 5 / 4            # one index entry in the phase's slots, four cycles in five
CONTACT_CYCLES = HOP_CYCLES + 1 # the writer's find of a singleton root and the cycle that takes it
RECORD_CYCLES = 1               # one record a cycle at the cluster port

CONTACT_ROUNDS = range(0, 16, 2)
CONTACT_WEST = [(y, 0) for y in range(1, 31, 2)]
CONTACT_EAST = [(y, 31) for y in range(2, 31, 2)]
LANE_DEFECTS = [(15, 1), (16, 30), (15, 2), (16, 29)]
LANE_ROUNDS = 8


def contact_bound(defects):
    # seal reads, two sweeps, the writer and two records for each defect, and one path for each of four phases
    each = ENTRY_CYCLES + 2 * ENTRY_CYCLES + CONTACT_CYCLES + 2 * RECORD_CYCLES
    return int(defects * each + 4 * PHASE_PATH)


def lane_bound(further, growth_rounds):
    # each further defect adds a find to every sweep and two records and a find to the output pass, and
    # every search waits at most one slot period and one dispatch cycle for each further defect
    sweeps = (growth_rounds + 1) * further * HOP_CYCLES
    searches = growth_rounds * (SLOT_PERIOD + further)
    output = further * (HOP_CYCLES + 2 * RECORD_CYCLES)
    return sweeps + searches + output


def case_latency(tight=False):
    stim = Stimulus()
    sender = Sender(stim, 31)
    stim.ready(0)

    # empty window: the seal alone
    stim.bound(SEAL_CYCLES - 50 if tight else SEAL_CYCLES)
    sender.send()
    sender.flush()
    stim.drain()

    # a side contact for every defect in growth round 1, back to back at the union writer; the rounds
    # are spaced so that the appends keep up with the link
    sender.config(31, 32, 0x30)
    defects = len(CONTACT_ROUNDS) * (len(CONTACT_WEST) + len(CONTACT_EAST))
    stim.bound(contact_bound(defects) - (300 if tight else 0), relative=True)
    for r in range(CONTACT_ROUNDS[-1] + 1):
        sender.send(CONTACT_WEST + CONTACT_EAST if r in CONTACT_ROUNDS else (), gap=256 if r else 0)
    sender.flush(gap=256)
    stim.drain()

    # one isolated defect, then one for each lane with balls of the same rows
    sender.config(31, 16, 0x00)
    growth_rounds = 2 * LANE_ROUNDS
    for count in (1, len(LANE_DEFECTS)):
        if count > 1:
            stim.bound(1 if tight else lane_bound(count - 1, growth_rounds), relative=True)
        sender.send(LANE_DEFECTS[:count])
        for r in range(LANE_ROUNDS - 1):
            sender.send()
        sender.flush()
        stim.drain()
    stim.end()
    return stim, "cycle bounds: an empty window, 240 side contacts, one isolated defect, one defect for each lane"


# The bench's own check of the cycle bounds: every bound of the latency case, made too tight.
def case_bad_latency():
    stim, _ = case_latency(tight=True)
    return stim, "the latency case with every cycle bound too tight, which the bench must fail"


# CLASS 3 POINTER WRAP
# The fill puts exactly 508 entries into class 3 and none into another class. The one-defect window
# then takes class-3 slot 508, and the four-defect window slots 509 and 0 of the next lap, so its read
# range ends past the wrap and its bound is the latency case's.
WRAP_FILL_PAIRS = [(1, 3), (7, 9), (13, 15), (19, 21), (25, 27), (10, 12), (16, 18), (22, 24), (28, 30)]
WRAP_FILL = 508


def fill_class3(sender, entries):
    left = entries
    r = 0
    while left > 0:
        flips = []
        if r % 4 == 0:
            for y in range(3, 31, 4):
                for a, b in WRAP_FILL_PAIRS:
                    if left >= 2:
                        flips += [(y, a), (y, b)]
                        left -= 2
        sender.send(flips)
        r += 1
    sender.flush()


def section_class3_wrap(stim, sender):
    stim.ready(0)
    fill_class3(sender, WRAP_FILL)
    stim.drain()
    sender.config(31, 16, 0x00)
    for count in (1, len(LANE_DEFECTS)):
        if count > 1:
            stim.bound(lane_bound(count - 1, 2 * LANE_ROUNDS), relative=True)
        sender.send(LANE_DEFECTS[:count])
        for r in range(LANE_ROUNDS - 1):
            sender.send()
        sender.flush()
        stim.drain()


# APPENDS DURING THE SEARCH
# Every row of the target class holds a type-1 defect on the west or east column and two inner ones,
# each paired with a defect one row down and one column on. The pairs merge in growth round 1, and
# the side defects touch their side in that round. A dispatcher read that returns another entry of
# the class drops a side contact or adds one to an inner pair. The later streams are paced so that
# their appends overlap the search of the window before them.
def side_pair_rows(round_number, target):
    flips = []
    for y in range((target - round_number) % 4, 29, 4):
        if y == 0:
            continue
        side = 0 if y % 2 else 31
        for x in (side, 10, 18):
            flips += [(y, x), (y + 1, x + 1 if x < 31 else 30)]
    return flips


def appends_in_search(stim, sender, target):
    stim.ready(0)
    sender.config(31, 32, 0xFF)
    for gap in (0, 50, 100, 30):
        for r in range(16):
            sender.send(side_pair_rows(sender.round, target) if r % 2 == 0 else [], gap=gap)
        sender.flush(gap=gap)
    stim.drain()


def section_search_appends_class1(stim, sender):
    appends_in_search(stim, sender, 1)


def section_search_appends_class2(stim, sender):
    appends_in_search(stim, sender, 2)


# ROOT COMPARE IN LANE 0
# In each window defect A is the first class-0 entry (ids 0, 128 and 256) and the first active defect
# that the search hands out, so lane 0 takes it in every growth round. B is the 65th class-0 entry, the
# id of A plus 64, so the two roots differ in bit 6 alone, and A and B first meet in growth round 4.
# The other class-0 entries are pairs that close in growth round 2. The windows end at different link
# cycles, so each reaches lane 0 at another point of the slot period.
def root_bit_pairs(rows, count):
    found = []
    for y in rows:
        for x in (1, 6, 11, 16, 21, 26):
            found += [(y, x), (y, x + 2)]
    return found[:count]


def section_root_bit(stim, sender):
    for gap in range(3):
        between = [(8, 16), (8, 18)] + root_bit_pairs((12, 16, 20, 24, 28), 60)
        sender.send([(4, 5)] + between[:62] + [(28, 30), (27, 29)])
        sender.send([(7, 4)])
        sender.send()
        sender.send(root_bit_pairs((13, 17, 21, 25, 29), 60) + [(9, 16), (9, 18), (29, 30), (28, 29)])
        sender.flush(gap=gap)
    stim.drain()


# LINK RESET IN SCAN MODE
# With scan_mode high and scan_en low the reset pins reach the logic without their synchronizers. A
# link reset between two streams must still close syn_ready for its whole length and leave the core's
# windows as they are.
def section_scan_link_reset(stim, sender):
    stim.scan_mode(1)
    sender.config(9, 8)
    for r in range(3):
        sender.send([(2, 2)] if r == 1 else [])
    stim.idle(1)
    stim.link_reset(2)
    for r in range(3):
        sender.send([(4, 4)] if r == 0 else [])
    sender.flush()
    stim.drain()
    stim.scan_mode(0)


# MEMBERS DURING APPENDS
# A committed member can leave before its index write-back when an append holds the write's bank, so
# the rounds after the seal keep the appends busy through the output pass of window 0.
def member_pairs(rows, first):
    return [f for y in rows for f in ((y, first + (y & 1)), (y, first + 2 + (y & 1)))]


def section_member_append(stim, sender):
    for r in range(32):
        sender.send(member_pairs(range(2, 30), 4 + 8 * (r % 3)) if 1 <= r <= 3 else ())
    for r in range(24):
        sender.send(member_pairs(range(2, 30), 4 + 4 * (r % 4)), gap=70)
    sender.flush()
    stim.drain()


# ROOT HINT UNDER LOAD
# The core row of five merges in growth round 2, so its root takes the hint in the round-3 sweep. Ten
# defects join it in the round-3 search and their finds lead the round-4 sweep, all growing the root,
# so every find engine is busy before the hint is loaded again. The last defect joins in round 4. The
# race depends on the slot counter's phase at the seal, so the window runs three times with its first
# beat two link cycles later each time.
STALE_CORE = [(4, 16, x) for x in (8, 10, 12, 14, 16)]
STALE_JOINERS = [(2, 15, 7), (3, 18, 16), (4, 13, 5), (4, 13, 9), (4, 13, 13), (4, 13, 17), (4, 17, 5),
                 (4, 17, 19), (4, 19, 9), (4, 19, 13)]
STALE_LAST = [(1, 16, 18)]


def section_stale_hint(stim, sender):
    defects = STALE_CORE + STALE_JOINERS + STALE_LAST
    for first_gap in (0, 2, 4):
        for r in range(32):
            sender.send([(y, x) for t, y, x in defects if t == r], gap=first_gap if r == 0 else 0)
        sender.flush()
        stim.drain()


# COMMIT OF A CLASS-1 PAIR
# At W = 12 a class-1 pair in round 6 lies past the commit boundary of window 0 and must wait for
# window 1.
def section_commit_class1(stim, sender):
    sender.config(31, 12)
    for r in range(18):
        sender.send([(3, 14), (3, 16)] if r == 6 else [])
    sender.flush()
    stim.drain()


# ROW FIFO DURING THE CLEAR
# Six single-defect rows of class 0 queue behind the pair's row while the directory banks are
# cleared at the start of the build.
def section_row_fifo_fill(stim, sender):
    sender.send([(4, 14), (4, 16)] + [(y, 30) for y in range(8, 32, 4)] + [(2, 15)])
    sender.flush()
    stim.drain()


# ROOM OF A CLASS
# Classes 0, 2 and 3 end with 500 entries and class 1 with 480, then a row of 20 that still fits
# class 1's 510 slots.
ROOM_ROUNDS = 24


def section_class_room(stim, sender):
    rng = random.Random(510)
    target = [500, 480, 500, 500]
    last = (ROOM_ROUNDS - 1, (2 - ROOM_ROUNDS) % 4 + 28)
    slots = [0, 0, 0, 0]
    for t in range(ROOM_ROUNDS):
        for y in range(32):
            if (t, y) < last:
                slots[(t + y) % 4] += 1
    for t in range(ROOM_ROUNDS):
        flips = []
        for y in range(32):
            if (t, y) >= last:
                break
            home = (t + y) % 4
            count = min(target[home], -(-target[home] // slots[home] // 2) * 2)
            slots[home] -= 1
            starts = [x for x in range(30) if sender.masks[y] >> x & 1 and sender.masks[y] >> (x + 2) & 1]
            rng.shuffle(starts)
            taken = set()
            for x in starts:
                if len(taken) < count and not {x, x + 2} & taken:
                    taken |= {x, x + 2}
                    flips += [(y, x), (y, x + 2)]
            target[home] -= len(taken)
        if t == last[0]:
            flips += [(last[1], x) for x in range(1, 21)]
        sender.send(flips)
    sender.flush()
    stim.drain()


# ROWS THAT WAIT FOR A SEALED WINDOW
# A sealed window that clu_ready holds back keeps its slots. A READY step of pattern 2 holds clu_ready
# low for 2,000 core cycles from the step, so the hold is renewed at every idle block.
def hold_ready(stim, blocks):
    for _ in range(blocks):
        stim.ready(2)
        stim.idle(1)


def check_columns(sender, y, count):
    columns = [x for x in range(32) if sender.masks[y] >> x & 1]
    assert len(columns) >= count
    return [(y, x) for x in columns[:count]]


def class_rows(sender, round_number, targets):
    flips = []
    for y in range(32):
        home = (round_number + y) % 4
        count = min(targets[home], bin(sender.masks[y]).count("1"))
        if count:
            flips += check_columns(sender, y, count)
            targets[home] -= count
    return flips


# Up to four defects a row, two pairs that close in growth round 2, placed so that few other defects
# lie that near. Whole rows would merge most of the window in growth round 1 and keep the union writer
# busy past the bench's watchdog.
SPACED_PAIRS = (0, 2, 10, 12)
SPACED_ROW_OFFSETS = (9, 4, 9)
SPACED_ROUND_OFFSETS = (4, 7, 0)


def spaced_rows(round_number, targets):
    flips = []
    for y in range(1, 31):
        home = (round_number + y) % 4
        count = min(targets[home], len(SPACED_PAIRS))
        first = SPACED_ROW_OFFSETS[y % 3] + SPACED_ROUND_OFFSETS[round_number % 3]
        flips += [(y, first + x) for x in SPACED_PAIRS[:count]]
        targets[home] -= count
    return flips


# Window 0 leaves 505 entries in class 0. The first row of the next stream, ten defects of class 0,
# misses its home class only because of them, so it waits until window 0 has left and then goes home.
# The stream then fills class 0 to 510 and class 1 to 495, and its last row of 12 misses class 2 and
# fits only class 1. Placed at once in the roomiest class, the first row leaves the last one nowhere.
HOME_WAIT_BLOCKS = 123


def section_home_wait(stim, sender):
    stim.ready(2)
    targets = [505, 0, 0, 0]
    while targets[0]:
        sender.send(class_rows(sender, sender.round, targets))
        stim.ready(2)
    sender.flush()
    sender.send(check_columns(sender, 0, 10))
    hold_ready(stim, HOME_WAIT_BLOCKS)
    stim.ready(0)
    stim.drain()
    targets = [500, 495, 510, 510]
    while any(targets):
        sender.send(spaced_rows(sender.round, targets))
    last_row = next(y for y in range(1, 31) if (sender.round + y) % 4 == 2)
    sender.send(check_columns(sender, last_row, 12))
    sender.flush()
    stim.drain()


# TWO PLACE RESERVATIONS IN ONE CYCLE
# The sparse defects of rounds 1 to 6 grow for several rounds before their balls reach many defects
# of the dense round 7 at once. A lane then issues a row and serves a two-entry job in one cycle with
# three candidate places left, which the lane's room assertion must never see.
BOOKING_DEFECTS = """
1,15,13 1,17,4 2,2,13 2,6,14 3,2,5 3,18,4 4,2,1 4,2,14 4,11,10 6,4,1 6,13,4 6,13,8 7,0,2 7,0,8 7,0,10 7,0,14
7,0,18 7,1,2 7,1,5 7,1,15 7,1,17 7,2,3 7,2,17 7,3,1 7,3,14 7,3,18 7,4,1 7,4,4 7,4,10 7,4,11 7,4,19 7,5,5 7,5,7
7,5,11 7,5,12 7,5,13 7,5,14 7,6,2 7,6,3 7,6,9 7,6,11 7,6,12 7,6,14 7,6,17 7,6,18 7,7,5 7,7,8 7,7,9 7,7,16 7,8,4
7,8,7 7,8,9 7,8,14 7,8,17 7,9,4 7,9,5 7,9,10 7,9,11 7,9,14 7,10,1 7,10,2 7,10,5 7,10,6 7,10,14 7,11,0 7,11,1
7,11,2 7,11,4 7,11,7 7,11,9 7,11,12 7,11,13 7,11,18 7,12,3 7,12,4 7,12,11 7,12,17 7,12,19 7,13,0 7,13,3 7,13,8
7,13,9 7,13,10 7,13,11 7,14,7 7,14,8 7,14,10 7,14,12 7,14,17 7,15,1 7,15,3 7,15,4 7,15,9 7,15,11 7,15,13
7,15,18 7,16,2 7,16,5 7,16,6 7,16,7 7,16,13 7,16,17 7,16,19 7,17,1 7,17,3 7,17,4 7,17,5 7,17,8 7,18,5 7,18,6
7,18,7 7,18,8 7,18,9 7,18,10 7,18,19 7,19,5 7,19,7 7,19,9 7,19,17
"""


def section_double_booking(stim, sender):
    defects = [tuple(int(v) for v in item.split(",")) for item in BOOKING_DEFECTS.split()]
    sender.config(19, 24)
    for r in range(8):
        sender.send([(y, x) for t, y, x in defects if t == r])
    sender.flush()
    stim.drain()


# EXTENDED RUNS
# Sign-off's bench takes at most twelve runs, all in use, so further sections join the run of a case
# that they extend. The extended case holds every step of the released one, then a pause long enough
# for a stray record to show before the next reset, then each section after a reset of both domains.
# The bench holds a segment whose windows had all come before its reset to the rules of the last
# segment, so the released steps keep every check. Their records stay a prefix of the extended
# case's, which main() checks.
TAIL_BLOCKS = 25


def extended(base, sections, description):
    def build():
        stim, _ = CASES[base]()
        assert stim.steps[-1][0] == model.OP_END
        stim.steps.pop()
        stim.idle(TAIL_BLOCKS)
        for section in sections:
            stim.both_reset()
            section(stim, Sender(stim, 31))
        stim.end()
        return stim, f"every step of case {base}, then {description}"
    build.base = base
    return build


CASES = {
    "workload": case_workload,
    "config_flush": case_config_flush,
    "dense": case_dense,
    "resets": case_resets,
    "errors": case_errors,
    "backpressure": case_backpressure,
    "sides": case_sides,
    "long_rows": case_long_rows,
    "review": case_review,
    "late_merge": case_late_merge,
    "latency": case_latency,
    "bad_latency": case_bad_latency,
}

CASES.update({
    "config_flush_members": extended("config_flush", [section_commit_class1, section_member_append],
                                     "a class-1 pair past the commit boundary at W = 12, and committed members "
                                     "leaving while appends hold the index banks"),
    "resets_scan": extended("resets", [section_scan_link_reset], "a link reset in scan mode"),
    "long_rows_appends": extended("long_rows", [section_row_fifo_fill, section_search_appends_class1,
                                                section_search_appends_class2],
                                  "a row FIFO filled during the clear, and appends of classes 1 and 2 during "
                                  "the search"),
    "late_merge_room": extended("late_merge", [section_class_room, section_home_wait],
                                "a class-1 row that fills its class to 500, and rows that wait for a sealed "
                                "window before they leave their home class"),
    "review_roots": extended("review", [section_root_bit, section_stale_hint],
                             "roots that differ in bit 6 in lane 0, and the root hint under load"),
    "latency_wrap": extended("latency", [section_class3_wrap, section_double_booking],
                             "the lane windows across the wrap of class 3, and a lane that issues a row and serves "
                             "a job in one cycle"),
})



# The bench's own check of a drained segment: the first extended case with one DEFECT record that
# never comes added after the last WINDOW_END before the reset, which the bench must fail.
def case_bad_segment():
    stim, _ = extended("config_flush", [section_commit_class1], "")()
    return stim, "case config_flush and a class-1 commit, expecting a record that never comes before the reset"


def spoil_segment(records):
    reset = records.index(model.RESET_MARKER)
    return records[:reset] + [model.defect_record(0, 3, 14, 0)] + records[reset:]


CASES["bad_segment"] = case_bad_segment
SPOILED = {"bad_segment": spoil_segment}


# COVERAGE CHECKS

def window_ends(engine):
    return [model.decode_record(w) for w in engine.records
            if w != model.RESET_MARKER and w >> 62 == model.REC_WINDOW_END]


def check_case(name, engine):
    ends = window_ends(engine)
    logs = engine.windows
    if name == "workload":
        assert sum(1 for e in ends if e["rounds"] == 32) >= 9
    elif name == "config_flush":
        assert [e["rounds"] for e in ends] == [8, 4, 10, 16, 8, 8]
        assert [w.config.distance for w in logs] == [31, 31, 15, 15, 15, 21]
    elif name == "dense":
        first, _, second, _ = logs
        assert 2000 <= len(first.defects) <= 2040 and max(first.home_demand) > 510
        assert first.redirected_rows > 0 and first.dropped_rows == 0 and not first.overflow
        assert second.dropped_rows > 0 and second.overflow
    elif name == "errors":
        assert all(e["error"] for e in ends[:5]) and not ends[-1]["error"]
    elif name == "sides":
        codes = sorted(c.code for w in logs for c in w.clusters if c.commit)
        assert set(range(10)) <= set(codes)
        assert any(c.unfinished for c in logs[0].clusters)
    elif name == "long_rows":
        assert max(n for w in logs for n in w.stored_rows.values()) >= 8
    elif name == "review":
        six = {(t, y, x) for t, y, x in REVIEW_SIX.values()}
        groups = [frozenset(logs[0].points[i] for i in c.members) for c in logs[0].clusters]
        named = {g & six for g in groups if g & six}
        assert named == {frozenset(REVIEW_SIX[k] for k in ("a1", "a2", "b", "c")),
                         frozenset(REVIEW_SIX[k] for k in ("e1", "e2"))}, named
        assert [e["error"] for e in ends] == [0, 0, 0, 1, 0]
    elif name == "late_merge":
        pair = [c for c in logs[0].clusters if {logs[0].points[i] for i in c.members} == set(LATE_PAIR)]
        assert len(pair) == 1 and pair[0].radius == 33 and pair[0].code == model.CODE_NONE, pair
        assert any(c.code == model.CODE_FUTURE and not c.unfinished and c.size == 3 for c in logs[0].clusters)
    elif name == "latency":
        empty, contacts, single, lanes = logs
        assert not empty.defects and len(contacts.defects) == 240
        assert all(c.radius == 1 and c.code in (4, 5) and c.size == 1 for c in contacts.clusters)
        for window, count in ((single, 1), (lanes, len(LANE_DEFECTS))):
            assert len(window.clusters) == count
            assert all(c.radius == 16 and c.code == model.CODE_FUTURE and c.size == 1 for c in window.clusters)
    elif name == "late_merge_room":
        waited = [w for w in logs if len(w.defects) == 2037]
        assert len(waited) == 1 and waited[0].redirected_rows == 1 and waited[0].dropped_rows == 0
        assert not waited[0].overflow
    elif name == "latency_wrap":
        booked = [w for w in logs if w.config.distance == 19]
        assert len(booked) == 1 and len(booked[0].defects) == 119


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test-case stimulus and expected records.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=HERE, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing them")
    parser.add_argument("--summary", action="store_true", help="print the model's windows")
    args = parser.parse_args(argv)

    stale = []
    for name in args.names or CASES:
        stim, description = CASES[name]()
        engine = model.run_steps(stim.steps, keep_trace=args.summary)
        check_case(name, engine)
        base = getattr(CASES[name], "base", None)
        if base:
            released = model.run_steps(CASES[base]()[0].steps).records
            assert engine.records[:len(released)] == released, f"{name} does not begin with the records of {base}"
        note = [f"Generated by {SCRIPT} from the reference model, do not edit.",
                f"Case {name}: {description}."]
        records = SPOILED[name](engine.records) if name in SPOILED else engine.records
        files = {f"{name}.stim": stim.text(note), f"{name}.exp": model.format_exp(records, note)}
        for file_name, text in files.items():
            path = os.path.join(args.out, file_name)
            if not args.check:
                with open(path, "w") as handle:
                    handle.write(text)
            elif not os.path.exists(path):
                stale.append(file_name)
            else:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(file_name)
        rounds = sum(1 for op, _, data in stim.steps
                     if op == model.OP_BEAT and data >> 124 == model.KIND_SYNDROME)
        print(f"{name}: {len(stim.steps)} steps, {rounds} SYNDROME headers, "
              f"{len(engine.windows)} windows, {len(engine.records)} records")
        if args.summary:
            print(model.summary(engine))
    if stale:
        print(f"differs from the generator: {' '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
