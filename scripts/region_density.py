#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

# REGIONS OF THE DERIVATIVE'S FLOORPLAN
# Found from the macros and the keep-out of a placed or routed DEF: the south row of directory and
# index banks, the north row of root-table banks and the FIFO stack at the west edge. Every region is
# a list of boxes in um; channels are the gaps between macros of one row.
MASTERS = {"south": "fakeram7_256x32", "north": "fakeram7_256x34", "fifo": "fakeregfile_64x64"}
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    for path in files:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            size = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if size and macro:
                sizes.setdefault(macro, (float(size.group(1)), float(size.group(2))))
    if not sizes:
        fail(f"no LEF sizes under {platform}/lef")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, flags=re.S | re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, flags=re.M)
    if not (units and die and components and blockages and rows):
        fail(f"{path} lacks its units, die area, components, blockages or rows")
    scale = float(units.group(1))
    cells, macros = [], []
    for entry in components.group(1).split(";"):
        found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, flags=re.S)
        if not found:
            if entry.strip():
                fail(f"unplaced or unparsed component: {entry.strip()[:80]}")
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        if master in MASTERS.values():
            macros.append((master, box))
        elif not master.startswith(SKIPPED):
            cells.append((name, box))
    placement = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1))
    if len(placement) != 1:
        fail(f"expected one placement blockage (the keep-out), found {len(placement)}")
    keepout = tuple(int(v) / scale for v in placement[0])
    # Rows stop at the keep-out and a halo short of each macro, so they hold exactly the free area.
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, int(y) / scale + 0.27)
            for x, y, count, step in rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return core, keepout, macros, cells, rows


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])))


def regions(core, keepout, macros):
    south = sorted(b for m, b in macros if m == MASTERS["south"])
    north = sorted(b for m, b in macros if m == MASTERS["north"])
    fifo = [b for m, b in macros if m == MASTERS["fifo"]]
    if len(south) != 12 or len(north) != 8 or len(fifo) != 2:
        fail(f"expected 12, 8 and 2 macros in the south row, north row and FIFO stack, found {len(south)}, {len(north)}, {len(fifo)}")
    cx0, cy0, cx1, cy1 = core
    kx0, ky0, kx1, ky1 = keepout
    south_top = max(b[3] for b in south)
    north_bottom = min(b[1] for b in north)
    north_x0, north_x1 = north[0][0], north[-1][2]
    fifo_x1 = max(b[2] for b in fifo)
    fifo_y0, fifo_y1 = min(b[1] for b in fifo), max(b[3] for b in fifo)
    west = [b for b in south if b[2] <= kx0]
    east = [b for b in south if b[0] >= kx1]
    found = collections.OrderedDict()
    found["band west of the keep-out"] = [(fifo_x1, south_top, kx0, north_bottom), (cx0, south_top, fifo_x1, fifo_y0)]
    found["strip above the keep-out"] = [(kx0, ky1, kx1, north_bottom)]
    found["band east of the keep-out"] = [(kx1, south_top, cx1, north_bottom)]
    found["corner west of the north row"] = [(fifo_x1, north_bottom, north_x0, cy1)]
    found["corner east of the north row"] = [(north_x1, north_bottom, cx1, cy1)]
    found["pocket by the FIFOs"] = [(cx0, fifo_y1, fifo_x1, cy1)]
    found["gap under the keep-out"] = [(west[-1][2], cy0, east[0][0], south_top)]
    found["ends of the south row"] = [(cx0, cy0, west[0][0], south_top), (east[-1][2], cy0, cx1, south_top)]
    channels = []
    for row, (low, high) in ((west, (cy0, south_top)), (east, (cy0, south_top)), (north, (north_bottom, cy1))):
        for left, right in zip(row, row[1:]):
            if right[0] - left[2] > 1.0:
                channels.append((left[2], low, right[0], high))
    found["channels"] = channels
    return found


# UNITS
# Registers keep their unit's name in the flat netlist, while gates and buffers get numbers. Each
# unnamed cell is counted with the unit of the nearest register, which is how the placer groups them.
def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        unit = parts[1]
    elif len(parts) > 1:
        unit = parts[0]
    else:
        return None
    return re.sub(r"\[\d+\]", "", unit).removeprefix("u_").removeprefix("g_")


def units_by_region(found, cells, size=5.0):
    named = collections.defaultdict(list)
    for name, box in cells:
        unit = unit_of(name)
        if unit:
            named[int(box[0] // size), int(box[1] // size)].append((unit, box[0], box[1]))
    table = collections.defaultdict(collections.Counter)
    for name, box in cells:
        unit = unit_of(name)
        if not unit:
            column, line = int(box[0] // size), int(box[1] // size)
            best = None
            for reach in range(64):
                for key in ((c, r) for c in range(column - reach, column + reach + 1)
                            for r in range(line - reach, line + reach + 1) if max(abs(c - column), abs(r - line)) == reach):
                    for candidate, x, y in named.get(key, ()):
                        distance = abs(x - box[0]) + abs(y - box[1])
                        if best is None or distance < best[0]:
                            best = (distance, candidate)
                if best:
                    break
            unit = best[1] if best else "unassigned"
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region, boxes in found.items():
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                table[region][unit] += area(box)
                break
    lines = ["units by region, um2 of cells (20 um2 and more):"]
    for region in found:
        listed = ", ".join(f"{unit} {value:.0f}" for unit, value in table[region].most_common() if value >= 20)
        lines.append(f"  {region}: {listed}")
    return lines


# Density of square bins over the core, north up: cell area over row area in tens of percent, "#" at
# 100% and over, "." for a bin without rows.
def density_map(core, rows, cells, size):
    columns = int((core[2] - core[0]) // size) + 1
    lines_of_bins = int((core[3] - core[1]) // size) + 1
    free = collections.Counter()
    used = collections.Counter()
    for row in rows:
        for column in range(int((row[0] - core[0]) // size), int((row[2] - core[0]) // size) + 1):
            line = int((row[1] - core[1]) // size)
            box = (core[0] + column * size, core[1] + line * size, core[0] + (column + 1) * size, core[1] + (line + 1) * size)
            free[line, column] += overlap(box, row)
    for _, box in cells:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        used[int((y - core[1]) // size), int((x - core[0]) // size)] += area(box)
    lines = [f"density map, {size:g} um bins, tens of percent, north up:"]
    for line in reversed(range(lines_of_bins)):
        text = ""
        for column in range(columns):
            if free[line, column] < 1.0:
                text += "."
            else:
                share = used[line, column] / free[line, column]
                text += "#" if share >= 1.0 else str(int(10 * share))
        lines.append("  " + text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--max-density", type=float, default=0.70)
    parser.add_argument("--bin", type=float, default=5.0, help="um, side of the density map's bins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.platform)
    core, keepout, macros, cells, rows = read_def(args.def_file, sizes)
    found = regions(core, keepout, macros)

    # Every cell counts in the region that holds its centre.
    placed = collections.Counter()
    homeless = 0
    for name, box in cells:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region, boxes in found.items():
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                placed[region] += area(box)
                break
        else:
            homeless += 1

    lines = [f"{'region':32s} {'area_um2':>9s} {'free_um2':>9s} {'cells_um2':>9s} {'density':>8s}"]
    failures = []
    total_free = 0.0
    for region, boxes in found.items():
        whole = sum(area(b) for b in boxes)
        free = sum(overlap(b, row) for b in boxes for row in rows)
        total_free += free
        density = placed[region] / free if free > 0 else 0.0
        lines.append(f"{region:32s} {whole:9.1f} {free:9.1f} {placed[region]:9.1f} {100 * density:7.1f}%")
        if region != "channels" and density > args.max_density:
            failures.append(f"{region} at {100 * density:.1f}% of its free area, over {100 * args.max_density:.0f}%")
    core_free = sum(area(row) for row in rows)
    lines.append(f"{'whole core':32s} {area(core):9.1f} {core_free:9.1f} {sum(placed.values()):9.1f} "
                 f"{100 * sum(placed.values()) / core_free:7.1f}%")
    if abs(total_free - core_free) > 1.0:
        failures.append(f"the regions hold {total_free:.1f} um2 of free area, the core {core_free:.1f}")
    if homeless:
        failures.append(f"{homeless} cells lie in no region")
    lines += units_by_region(found, cells)
    lines += density_map(core, rows, cells, args.bin)
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"region density: {'FAIL' if failures else 'pass'}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
