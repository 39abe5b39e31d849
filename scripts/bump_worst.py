#!/usr/bin/env python3
import argparse
import itertools
import math
import re
import sys

# BUMP GRID
# As in bump_sources.py: VDD and VSS alternate on a 50 um grid, VDD where column plus row is even,
# and a 16 um pad feeds the M9 straps of its net that lie wholly under it, at points 4 um apart.
# The offset is where one VDD bump falls in block coordinates. Shifting it by (50, 50) gives the same
# grid, so x over 0 to 100 um and y over 0 to 50 um covers every grid once, net swaps included.
PITCH = 50.0
PAD = 16.0
FEED_STEP = 4.0
NETS = ("VDD", "VSS")
RELEASED = (25.0, 25.0)
EPSILON = 1e-6

# The count of whole pads changes only where a pad edge crosses a die edge, which splits each 50 um
# of offset into two intervals per axis, the shortest 16.03 um on the released outline. A 0.5 um step
# samples every interval many times over, and since the farthest distance moves no faster than the
# offset, the sampled worst is within 0.71 um of the true one in its class.
SCAN_STEP = 0.5
WORST_LISTED = 8


class Unusable(Exception):
    pass


def read_def(path):
    # Every fault is listed, and only a missing outline stops the scan.
    text = open(path).read()
    problems = []
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise Unusable("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    if not die:
        raise Unusable("no two-point DIEAREA")
    die = tuple(float(value) / scale for value in die.groups())
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, flags=re.S | re.M)
    if not special:
        raise Unusable("no SPECIALNETS section")

    straps = {net: [] for net in NETS}
    net = None
    stripe = re.compile(r"(?:\+ ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+) \)$")
    for number, line in enumerate(special.group(1).splitlines(), start=1):
        line = line.strip().rstrip(" ;")
        named = re.match(r"- (\S+)", line)
        if named:
            net = named.group(1)
        if net not in NETS or not re.search(r"\bM9\b", line):
            continue
        match = stripe.search(line)
        if not match or match.group(4) not in ("*", match.group(2)):
            problems.append(f"unparsed M9 line of {net} (SPECIALNETS line {number}): {line}")
            continue
        width, x, low, _, high = match.groups()
        straps[net].append((float(x) / scale, float(width) / scale,
                            min(float(low), float(high)) / scale, max(float(low), float(high)) / scale))
    problems += [f"no M9 strap of {net}" for net in NETS if not straps[net]]
    return die, straps, problems


def bumps(offset, die):
    x0, y0, x1, y1 = die
    first_column = math.floor((x0 - PAD - offset[0]) / PITCH)
    first_row = math.floor((y0 - PAD - offset[1]) / PITCH)
    for column in range(first_column, first_column + int((x1 - x0) / PITCH) + 3):
        for row in range(first_row, first_row + int((y1 - y0) / PITCH) + 3):
            x = offset[0] + column * PITCH
            y = offset[1] + row * PITCH
            if x0 - PAD / 2 < x < x1 + PAD / 2 and y0 - PAD / 2 < y < y1 + PAD / 2:
                yield ("VDD" if (column + row) % 2 == 0 else "VSS"), x, y


def whole(x, y, die):
    x0, y0, x1, y1 = die
    half = PAD / 2
    return x - half >= x0 - EPSILON and x + half <= x1 + EPSILON and y - half >= y0 - EPSILON and y + half <= y1 + EPSILON


def farthest(pads, die):
    # The farthest point from a set of pads lies at a die corner, where a bisector of two pads meets a
    # die edge, or at the circumcentre of three pads.
    x0, y0, x1, y1 = die
    candidates = [(x0, y0), (x0, y1), (x1, y0), (x1, y1)]
    for (ax, ay), (bx, by) in itertools.combinations(pads, 2):
        dx, dy = bx - ax, by - ay
        middle = (bx * bx + by * by - ax * ax - ay * ay) / 2
        if dy:
            candidates += [(x, (middle - dx * x) / dy) for x in (x0, x1)]
        if dx:
            candidates += [((middle - dy * y) / dx, y) for y in (y0, y1)]
    for (ax, ay), (bx, by), (cx, cy) in itertools.combinations(pads, 3):
        d = 2 * (ax * (by - cy) + bx * (cy - ay) + cx * (ay - by))
        if abs(d) > EPSILON:
            a2, b2, c2 = ax * ax + ay * ay, bx * bx + by * by, cx * cx + cy * cy
            candidates.append(((a2 * (by - cy) + b2 * (cy - ay) + c2 * (ay - by)) / d,
                               (a2 * (cx - bx) + b2 * (ax - cx) + c2 * (bx - ax)) / d))
    inside = [(x, y) for x, y in candidates if x0 - EPSILON <= x <= x1 + EPSILON and y0 - EPSILON <= y <= y1 + EPSILON]
    return max((min(math.dist(point, pad) for pad in pads), point) for point in inside)


def judge(offset, die):
    result = {}
    for net in NETS:
        pads = [(x, y) for name, x, y in bumps(offset, die) if name == net and whole(x, y, die)]
        distance, point = farthest(pads, die) if pads else (math.inf, None)
        result[net] = (len(pads), distance, point)
    return result


def severity(result):
    # fewest whole pads of either net first, then the farthest point from that net's pads
    return min((count, -distance) for count, distance, _ in result.values())


def feed_points(offset, die, straps, partial):
    points = {net: [] for net in NETS}
    feeding = []
    for net, bump_x, bump_y in bumps(offset, die):
        if not partial and not whole(bump_x, bump_y, die):
            continue
        feeding.append(f"{net} ({bump_x:.1f}, {bump_y:.1f})")
        for x, width, low, high in straps[net]:
            if abs(x - bump_x) + width / 2 > PAD / 2 + EPSILON:
                continue
            for step in range(int(PAD / FEED_STEP) + 1):
                y = bump_y - PAD / 2 + step * FEED_STEP
                if low <= y <= high:
                    points[net].append(f'["M9", {x:.3f}, {y:.3f}]')
    return points, feeding


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="TOML fragment of the chosen offset's feed points")
    parser.add_argument("--report", required=True)
    parser.add_argument("--offset", type=float, nargs=2, metavar=("X", "Y"),
                        help="write this offset's feed points in place of the worst one's")
    parser.add_argument("--partial-pads", action="store_true",
                        help="also feed from pads partly over the die, as the released map does")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        die, straps, problems = read_def(args.def_file)
        x0, y0, x1, y1 = die
        lines.append(f"DEF {args.def_file}: die ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
                     f"M9 straps VDD {len(straps['VDD'])}, VSS {len(straps['VSS'])}")
        lines.append(f"offsets of a VDD bump: x 0 to 100 um, y 0 to 50 um, step {SCAN_STEP} um")

        # SCAN
        scan = {}
        for column in range(round(2 * PITCH / SCAN_STEP)):
            for row in range(round(PITCH / SCAN_STEP)):
                offset = (column * SCAN_STEP, row * SCAN_STEP)
                scan[offset] = judge(offset, die)
        for net in NETS:
            empty = [offset for offset, result in scan.items() if result[net][0] == 0]
            if empty:
                problems.append(f"{len(empty)} offsets leave no whole pad of {net}, the first "
                                f"({empty[0][0]:.1f}, {empty[0][1]:.1f})")
        if problems:
            raise Unusable(*problems)

        # CLASSES
        classes = {}
        for offset, result in scan.items():
            key = (result["VDD"][0], result["VSS"][0])
            entry = classes.setdefault(key, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] = max(entry[1], result["VDD"][1])
            entry[2] = max(entry[2], result["VSS"][1])
        lines += ["", "whole pads VDD / VSS   offsets   share   farthest VDD / VSS (um)"]
        for (vdd, vss), (count, far_vdd, far_vss) in sorted(classes.items(), key=lambda item: min(item[0])):
            lines.append(f"{vdd:>10} / {vss:<10} {count:>8} {100 * count / len(scan):6.1f}%   {far_vdd:6.1f} / {far_vss:<6.1f}")

        # WORST OFFSETS
        ranked = sorted(scan, key=lambda offset: severity(scan[offset]))
        lines += ["", f"worst {WORST_LISTED} offsets   VDD pads  farthest   VSS pads  farthest"]
        for offset in ranked[:WORST_LISTED] + [RELEASED]:
            result = scan[offset]
            label = "released" if offset == RELEASED else "        "
            lines.append(f"({offset[0]:5.1f}, {offset[1]:5.1f}) {label} {result['VDD'][0]:6} {result['VDD'][1]:9.1f} "
                         f"{result['VSS'][0]:10} {result['VSS'][1]:9.1f}")
        worst = ranked[0]
        ties = sum(1 for offset in ranked if severity(scan[offset]) == severity(scan[worst]))
        chosen = tuple(args.offset) if args.offset else worst
        result = scan.get(chosen) or judge(chosen, die)
        net = min(NETS, key=lambda name: (result[name][0], -result[name][1]))
        lines += ["", f"worst offset ({worst[0]:.1f}, {worst[1]:.1f}) um, {ties} offsets alike"]
        lines.append(f"chosen offset ({chosen[0]:.1f}, {chosen[1]:.1f}) um{' (given)' if args.offset else ''}: "
                     f"whole pads VDD {result['VDD'][0]}, VSS {result['VSS'][0]}; farthest from {net} "
                     f"{result[net][1]:.1f} um at ({result[net][2][0]:.1f}, {result[net][2][1]:.1f})")

        # FEED POINTS
        points, feeding = feed_points(chosen, die, straps, args.partial_pads)
        for net in NETS:
            if not points[net]:
                raise Unusable(f"no feed point of {net} at offset ({chosen[0]:.1f}, {chosen[1]:.1f})")
        pads = "whole and partial pads" if args.partial_pads else "whole pads only"
        lines.append(f"feed points from {pads}: VDD {len(points['VDD'])}, VSS {len(points['VSS'])}")
        with open(args.sources, "w") as out:
            out.write(f"# Written by scripts/bump_worst.py from {args.def_file}, offset ({chosen[0]:.1f}, {chosen[1]:.1f}) um, "
                      f"{pads}.\n")
            out.write(f"# Bumps: {', '.join(feeding)}\n[power]\n")
            for net in NETS:
                out.write(f"sources.{net} = [\n")
                for at in range(0, len(points[net]), 4):
                    out.write("  " + ", ".join(points[net][at:at + 4]) + ",\n")
                out.write("]\n")
        lines.append("bump_worst: pass")
    except OSError as error:
        lines += [f"FAIL {error}", "bump_worst: FAIL"]
        status = 1
    except Unusable as error:
        lines += [f"FAIL {problem}" for problem in error.args] + ["bump_worst: FAIL"]
        status = 1
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    return status


if __name__ == "__main__":
    sys.exit(main())
