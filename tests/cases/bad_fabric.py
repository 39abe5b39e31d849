#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(\w+)")
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "fakeram", "fakeregfile")
PITCH_UM = 22.0                        # the fabric's grid
HOLE_MARGIN_UM = 2.0                   # a removed group must clear the reach limit by this much


# GOOD LAYOUT
# Locations of the components by their origin, which is close enough to choose the cases, and the
# net that each ICG's GCLK drives.
def survey(path):
    scale = None
    components, gated = {}, {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if found:
                components[words[1]] = (words[2], int(found.group(1)) / scale, int(found.group(2)) / scale)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            for instance in re.findall(r"\( (\S+) GCLK \)", line):
                gated[instance] = net
    return components, gated


def choose_group(components, reach_um):
    groups, lvt = {}, set()
    for name, (_, x, y) in components.items():
        found = SPARE.fullmatch(name)
        if found:
            group = int(found.group(1))
            groups.setdefault(group, []).append((x, y))
            if found.group(2).endswith("_lvt"):
                lvt.add(group)
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in groups.items()}

    # The hole that removing a group leaves is the largest distance, over the logic cells nearest to
    # it, to the next group. Only RVT groups are candidates, so the LVT reach is left intact.
    holes = dict.fromkeys(centres, 0.0)
    for name, (master, x, y) in components.items():
        if name.startswith("spare_") or master.startswith(SKIPPED):
            continue
        ranked = sorted((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items())
        nearest, second = ranked[0], ranked[1]
        holes[nearest[1]] = max(holes[nearest[1]], second[0])
    candidates = [(hole, group) for group, hole in holes.items() if group not in lvt]
    if not candidates:
        sys.exit("no group without an LVT copy to remove")
    hole, group = max(candidates)
    if hole < reach_um + HOLE_MARGIN_UM:
        sys.exit(f"removing group {group} leaves a hole of {hole:.1f} um, too close to the reach limit {reach_um} um")
    masters = sorted({components[name][0] for name in components if name.startswith(f"spare_{group}_")})
    return {"group": group, "x": centres[group][0], "y": centres[group][1], "hole_um": round(hole, 2),
            "groups": len(groups), "masters": masters}


def choose_flop(components, gated):
    pairs = []
    for flop, (_, x, y) in components.items():
        found = SPARE.fullmatch(flop)
        if not found or found.group(2) != "flop":
            continue
        for gate, net in gated.items():
            if gate in components and components[gate][0].startswith("ICG") and net:
                _, gx, gy = components[gate]
                pairs.append((math.hypot(x - gx, y - gy), flop, gate, net))
    if not pairs:
        sys.exit("no spare flop and clock gate to pair")
    distance, flop, gate, net = min(pairs)
    return {"flop": flop, "gate": gate, "net": net, "distance_um": round(distance, 2)}


# BAD LAYOUTS
# Both are written line by line from the good one. Removed nets go with their routing, and the
# section counts follow.
def edited(source, drop_component, drop_net, edit_net_line, removed):
    section = None
    skipping = False
    for line in open(source):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and words[-1:] == [";"]:
            section = words[0]
        elif words[:1] == ["END"] and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and drop_component(words[1]):
            removed["COMPONENTS"] += 1
            continue
        elif section == "NETS":
            if words[:1] == ["-"]:
                skipping = drop_net(words[1])
                removed["NETS"] += skipping
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            line = edit_net_line(line)
        yield line


# The first pass counts what goes, so that the second can write the section counts.
def write_case(source, target, note, drop_component, drop_net, edit_net_line):
    removed = {"COMPONENTS": 0, "NETS": 0}
    for _ in edited(source, drop_component, drop_net, edit_net_line, removed):
        pass
    with open(target, "w") as output:
        output.write(f"# Generated by tests/cases/bad_fabric.py from {source}: {note}\n")
        for line in edited(source, drop_component, drop_net, edit_net_line, {"COMPONENTS": 0, "NETS": 0}):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3 and removed[words[0]]:
                line = f"{words[0]} {int(words[1]) - removed[words[0]]} ;\n"
            output.write(line)


def write_cases(source, folder, reach_um):
    components, gated = survey(source)
    group = choose_group(components, reach_um)
    flop = choose_flop(components, gated)
    os.makedirs(folder, exist_ok=True)

    prefix = f"spare_{group['group']}_"
    pin = re.compile(rf"\( {re.escape(prefix)}\S+ \S+ \) ?")
    write_case(source, os.path.join(folder, "no_group.def"), f"group {group['group']} removed",
               lambda name: name.startswith(prefix), lambda name: name.startswith(prefix),
               lambda line: pin.sub("", line))

    clock = re.compile(rf"\( {re.escape(flop['flop'])} CLK \) ?")
    start = re.compile(rf"^(\s*- {re.escape(flop['net'])}) ")

    def move_clock(line):
        line = clock.sub("", line)
        return start.sub(rf"\1 ( {flop['flop']} CLK ) ", line)

    write_case(source, os.path.join(folder, "gated_flop.def"), f"{flop['flop']} clocked by {flop['gate']}",
               lambda name: False, lambda name: False, move_clock)
    with open(os.path.join(folder, "cases.json"), "w") as output:
        json.dump({"source": source, "no_group": group, "gated_flop": flop}, output, indent=2)
    print(f"no_group: group {group['group']} at ({group['x']:.1f}, {group['y']:.1f}) um removed, "
          f"hole of {group['hole_um']} um")
    print(f"gated_flop: {flop['flop']} clocked by {flop['gate']} on {flop['net']}")


# EXPECTATIONS
def failures(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith(("PASS fabric", "FAIL fabric")):
        return None, []
    return lines[-1], [line for line in lines[:-1] if line.startswith("FAIL")]


def expect(folder):
    cases = json.load(open(os.path.join(folder, "cases.json")))
    problems = []

    # One group removed: the reach of every type of that group fails, at a cell by the hole
    group = cases["no_group"]
    summary, failed = failures(os.path.join(folder, "no_group.txt"))
    named = set()
    for line in failed:
        found = re.match(r"FAIL reach (\S+) .* at \((\S+), (\S+)\) to ", line)
        if not found:
            problems.append(f"no_group: unexpected failure: {line}")
            continue
        named.add(found.group(1))
        distance = math.hypot(float(found.group(2)) - group["x"], float(found.group(3)) - group["y"])
        if distance > PITCH_UM:
            problems.append(f"no_group: worst cell {distance:.1f} um from the removed group: {line}")
    for master in group["masters"]:
        if master not in named:
            problems.append(f"no_group: the reach of {master} did not fail")
    counted = [line for line in open(os.path.join(folder, "no_group.txt")) if line.startswith("PASS groups:")]
    if not counted or not counted[0].startswith(f"PASS groups: {group['groups'] - 1},"):
        problems.append(f"no_group: the group count is not {group['groups'] - 1}")
    if not summary or not summary.startswith("FAIL"):
        problems.append("no_group: the summary does not fail")

    # One flop behind a clock gate: its clock line alone fails, naming the gate
    flop = cases["gated_flop"]
    summary, failed = failures(os.path.join(folder, "gated_flop.txt"))
    wanted = f"FAIL clock {flop['flop']}: {flop['gate']} ("
    if len(failed) != 1 or not failed[0].startswith(wanted):
        problems.append(f"gated_flop: expected only '{wanted}...', found {failed}")
    if not summary or not summary.startswith("FAIL"):
        problems.append("gated_flop: the summary does not fail")

    summary, failed = failures(os.path.join(folder, "sound.txt"))
    if failed or not summary or not summary.startswith("PASS"):
        problems.append(f"sound: the untouched layout does not pass: {failed[:3]}")

    print(f"{'missed' if any(p.startswith('no_group') for p in problems) else 'caught'}: "
          f"group {group['group']} removed, hole of {group['hole_um']} um")
    print(f"{'missed' if any(p.startswith('gated_flop') for p in problems) else 'caught'}: "
          f"{flop['flop']} behind {flop['gate']}")
    for problem in problems:
        print(problem)
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="good placed or routed layout")
    parser.add_argument("--out", help="folder for the bad layouts")
    parser.add_argument("--reach-um", type=float, default=17.0)
    parser.add_argument("--expect", help="folder with the cases and the check's reports on them")
    args = parser.parse_args()
    if args.expect:
        expect(args.expect)
    elif args.def_path and args.out:
        write_cases(args.def_path, args.out, args.reach_um)
    else:
        parser.error("give --def and --out, or --expect")


if __name__ == "__main__":
    main()
