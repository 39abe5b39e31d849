#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
CHANGE_LIMIT_PCT = 6.0                 # the specification's ECO limit
FUNCTIONAL_LOGIC_PCT = 1.0             # the specification's limits for a functional ECO
FUNCTIONAL_ALL_PCT = 6.0
CLOCK_PORTS = ("core_clk", "link_clk")
# Clock-tree cells by master prefix, with their clock input and output pins.
TREE_CELLS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}
LISTED = 20                            # offending instances named in a report


class Unreadable(Exception):
    pass


# DEF COMPONENTS
# Each component is read as name, master, placement status, location in microns and orientation.
def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not units:
        raise Unreadable(f"no UNITS line in {path}")
    if not section:
        raise Unreadable(f"no COMPONENTS section in {path}")
    scale = int(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component in {path}: {' '.join(words)[:120]}")
        name, master = words[1], words[2]
        status, place, orientation = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                    orientation = words[index + 5]
                except (IndexError, ValueError):
                    raise Unreadable(f"unparsed placement of {name} in {path}")
                status = word
        if name in components:
            raise Unreadable(f"component {name} twice in {path}")
        components[name] = (master, status, place, orientation)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and holds {len(components)}")
    return components


# DEF NETS
# Each net is read as its list of (instance, pin) connections; a port shows as ("PIN", port).
def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, flags=re.M | re.S)
    if not section:
        raise Unreadable(f"no NETS section in {path}")
    nets = {}
    for statement in section.group(2).split(";"):
        head = statement.split("+", 1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2 or (len(head) - 2) % 4:
            raise Unreadable(f"unparsed net in {path}: {' '.join(head)[:120]}")
        connections = []
        for index in range(2, len(head), 4):
            if head[index] != "(" or head[index + 3] != ")":
                raise Unreadable(f"unparsed connection of net {head[1]} in {path}")
            connections.append((head[index + 1], head[index + 2]))
        if head[1] in nets:
            raise Unreadable(f"net {head[1]} twice in {path}")
        nets[head[1]] = connections
    if len(nets) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} nets and holds {len(nets)}")
    return nets


def tree_pins(master):
    for prefix, pins in TREE_CELLS.items():
        if master.startswith(prefix) and kind_of(master) == "logic":
            return pins
    return None


# The clock tree is traced from the clock ports through buffers, inverters and clock gates, so that it
# does not rest on the USE CLOCK marks, which the tree builder leaves off many of its nets. Returns the
# tree's cells and its sinks (every other instance pin that a tree net reaches).
def clock_tree(components, nets):
    pins_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    roots = {port: net for net, connections in nets.items() for port in CLOCK_PORTS if ("PIN", port) in connections}
    missing = [port for port in CLOCK_PORTS if port not in roots]
    if missing:
        raise Unreadable("no net on the clock port " + ", ".join(missing))
    cells, sinks, seen = {}, set(), set()
    pending = list(roots.values())
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            if instance not in components:
                raise Unreadable(f"net {net} names the unknown instance {instance}")
            pins = tree_pins(components[instance][0])
            if pins and pin == pins[0]:
                cells[instance] = components[instance]
                output = pins_of[instance].get(pins[1])
                if output:
                    pending.append(output)
            elif not (pins and pin == pins[1]):
                sinks.add((instance, pin))
    return cells, sinks


def kind_of(master):
    if not STANDARD_CELL.search(master):
        return "macro"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    return "logic"


def read_banned(path):
    try:
        names = open(path).read().split()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not names:
        raise Unreadable(f"empty list of banned cells in {path}")
    return set(names)


# MEASURES
# Each returns its report lines and its failure count.
def banned_instances(args):
    banned = read_banned(args.banned)
    eco = read_components(args.eco)
    found = {"logic": [], "fill": [], "tap": [], "macro": []}
    for name, (master, *_) in sorted(eco.items()):
        if master in banned:
            found[kind_of(master)].append((name, master))
    total = sum(len(hits) for hits in found.values())
    lines = [f"eco layout {args.eco}, {len(eco)} components, against {args.banned} ({len(banned)} cells)",
             f"banned instances {total}: logic {len(found['logic'])}, fill and decap {len(found['fill'])}, "
             f"taps {len(found['tap'])}"]
    hits = [hit for kind in ("logic", "fill", "tap", "macro") for hit in found[kind]]
    lines += [f"FAIL banned instance {name} {master}" for name, master in hits[:LISTED]]
    if len(hits) > LISTED:
        lines.append(f"FAIL and {len(hits) - LISTED} more banned instances")
    return lines, total


def changed_instances(args):
    signed = read_components(args.signed_off)
    eco = read_components(args.eco)
    readings = {"all standard cells": {"logic", "fill", "tap"}, "without fill and taps": {"logic"}}
    lines = [f"signed-off {args.signed_off}, eco {args.eco}"]
    failures = 0
    for reading, kinds in readings.items():
        base = {name: entry for name, entry in signed.items() if kind_of(entry[0]) in kinds}
        counts = dict.fromkeys(("added", "removed", "swapped or resized", "moved"), 0)
        for name, (master, _, place, orientation) in base.items():
            if name not in eco:
                counts["removed"] += 1
            elif eco[name][0] != master:
                counts["swapped or resized"] += 1
            elif eco[name][2] != place or eco[name][3] != orientation:
                counts["moved"] += 1
        counts["added"] = sum(1 for name, entry in eco.items() if name not in signed and kind_of(entry[0]) in kinds)
        if not base:
            lines.append(f"FAIL no signed-off instances {reading}")
            failures += 1
            continue
        changed = sum(counts.values())
        share = 100.0 * changed / len(base)
        verdict = "pass" if share < CHANGE_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{verdict} changed or moved, {reading}: {changed} of {len(base)} signed-off instances, "
                     f"{share:.2f}%, limit under {CHANGE_LIMIT_PCT:g}% ("
                     + ", ".join(f"{kind} {count}" for kind, count in counts.items()) + ")")
    return lines, failures


def macro_places(args):
    signed = read_components(args.signed_off)
    eco = read_components(args.eco)
    macros = {name: entry for name, entry in signed.items() if kind_of(entry[0]) == "macro"}
    eco_macros = {name: entry for name, entry in eco.items() if kind_of(entry[0]) == "macro"}
    if not macros:
        return [f"FAIL no macro in the signed-off layout {args.signed_off}"], 1
    lines = [f"signed-off {args.signed_off}, eco {args.eco}"]
    faults = []
    moved = set()
    for name, (master, _, place, orientation) in sorted(macros.items()):
        if name not in eco_macros:
            faults.append(f"FAIL macro {name} ({master}) is missing")
            moved.add(name)
            continue
        eco_master, _, eco_place, eco_orientation = eco_macros[name]
        if eco_master != master:
            faults.append(f"FAIL macro {name} is {eco_master}, signed off as {master}")
            moved.add(name)
        if eco_place != place or eco_orientation != orientation:
            faults.append(f"FAIL macro {name} at {eco_place} {eco_orientation}, signed off at {place} {orientation}")
            moved.add(name)
    for name in sorted(set(eco_macros) - set(macros)):
        faults.append(f"FAIL macro {name} ({eco_macros[name][0]}) is new")
    lines.append(f"macros at their signed-off place and orientation: {len(macros) - len(moved)} of {len(macros)}")
    return lines + faults, len(faults)


# FUNCTIONAL ECO
# The error-cause ECO against the routed layout it starts from: no start cell or macro moves, few
# cells change, and the clock tree keeps its cells.
def kept_places(args):
    base = read_components(args.signed_off)
    eco = read_components(args.eco)
    lines = [f"start {args.signed_off}, eco {args.eco}"]
    faults = []
    kept = dict.fromkeys(("logic", "fill", "tap", "macro"), 0)
    moved = dict.fromkeys(kept, 0)
    for name, (master, _, place, orientation) in sorted(base.items()):
        kind = kind_of(master)
        if name not in eco:
            if kind == "macro":
                faults.append(f"FAIL macro {name} ({master}) is missing")
            continue
        eco_master, _, eco_place, eco_orientation = eco[name]
        if kind == "macro" and eco_master != master:
            faults.append(f"FAIL macro {name} is {eco_master}, started as {master}")
        if eco_place != place or eco_orientation != orientation:
            moved[kind] += 1
            faults.append(f"FAIL {kind} {name} ({eco_master}) at {eco_place} {eco_orientation}, "
                          f"started at {place} {orientation}")
        else:
            kept[kind] += 1
    for name, (master, *_) in sorted(eco.items()):
        if name not in base and kind_of(master) == "macro":
            faults.append(f"FAIL macro {name} ({master}) is new")
    if not kept["macro"] + moved["macro"]:
        faults.append(f"FAIL no macro in the start layout {args.signed_off}")
    lines.append("in place, of the start instances still there: "
                 + ", ".join(f"{kind} {kept[kind]} of {kept[kind] + moved[kind]}" for kind in kept))
    lines.append(f"moved {sum(moved.values())}: " + ", ".join(f"{kind} {moved[kind]}" for kind in moved))
    if len(faults) > LISTED:
        faults = faults[:LISTED] + [f"FAIL and {len(faults) - LISTED} more"]
    return lines + faults, len(faults)


def change_budget(args):
    base = read_components(args.signed_off)
    eco = read_components(args.eco)
    readings = (("logic cells, without fill and taps", {"logic"}, FUNCTIONAL_LOGIC_PCT),
                ("all standard cells, with fill and taps", {"logic", "fill", "tap"}, FUNCTIONAL_ALL_PCT))
    lines = [f"start {args.signed_off}, eco {args.eco}; moved cells are judged by the measure moves"]
    failures = 0
    for reading, kinds, limit in readings:
        start = {name: entry for name, entry in base.items() if kind_of(entry[0]) in kinds}
        counts = {"added": sum(1 for name, entry in eco.items() if name not in base and kind_of(entry[0]) in kinds),
                  "removed": sum(1 for name in start if name not in eco),
                  "resized": sum(1 for name, entry in start.items() if name in eco and eco[name][0] != entry[0])}
        if not start:
            lines.append(f"FAIL no start instances, {reading}")
            failures += 1
            continue
        changed = sum(counts.values())
        share = 100.0 * changed / len(start)
        verdict = "pass" if share < limit else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{verdict} {reading}: {changed} changed of {len(start)}, {share:.2f}%, limit under {limit:g}% ("
                     + ", ".join(f"{kind} {count}" for kind, count in counts.items()) + ")")
    return lines, failures


def clock_cells(args):
    base = read_components(args.signed_off)
    eco = read_components(args.eco)
    base_tree, base_sinks = clock_tree(base, read_nets(args.signed_off))
    eco_tree, eco_sinks = clock_tree(eco, read_nets(args.eco))
    lines = [f"start {args.signed_off}, eco {args.eco}",
             f"clock-tree cells from {', '.join(CLOCK_PORTS)}: start {len(base_tree)}, eco {len(eco_tree)}",
             f"sinks on the tree: start {len(base_sinks)}, eco {len(eco_sinks)}, "
             f"new {len(eco_sinks - base_sinks)}, gone {len(base_sinks - eco_sinks)}"]
    faults = []
    for name, (master, _, place, orientation) in sorted(base_tree.items()):
        if name not in eco_tree:
            where = "is no longer on the tree" if name in eco else "is removed"
            faults.append(f"FAIL clock-tree cell {name} ({master}) {where}")
            continue
        eco_master, _, eco_place, eco_orientation = eco_tree[name]
        if eco_master != master:
            faults.append(f"FAIL clock-tree cell {name} is {eco_master}, started as {master}")
        if eco_place != place or eco_orientation != orientation:
            faults.append(f"FAIL clock-tree cell {name} at {eco_place} {eco_orientation}, "
                          f"started at {place} {orientation}")
    for name, (master, *_) in sorted(eco_tree.items()):
        if name not in base_tree:
            faults.append(f"FAIL clock-tree cell {name} ({master}) is new on the tree")
    if not base_tree:
        faults.append(f"FAIL no clock-tree cell in the start layout {args.signed_off}")
    if len(faults) > LISTED:
        faults = faults[:LISTED] + [f"FAIL and {len(faults) - LISTED} more"]
    return lines + faults, len(faults)


MEASURES = {"banned": ("eco banned", banned_instances),
            "changes": ("eco changes", changed_instances),
            "macros": ("eco macros", macro_places),
            "moves": ("eco moves", kept_places),
            "budget": ("eco budget", change_budget),
            "clock": ("eco clock", clock_cells)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measure", choices=sorted(MEASURES))
    parser.add_argument("--signed-off", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    title, measure = MEASURES[args.measure]
    try:
        lines, failures = measure(args)
    except Unreadable as error:
        lines, failures = [f"FAIL {error}"], 1
    lines.append(f"{title}: {'FAIL (%d)' % failures if failures else 'pass'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
