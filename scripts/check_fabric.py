#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

SKIPPED_CLASSES = ("SPACER", "WELLTAP")    # fillers and decaps are spacers in the kit
CLOCK_PORT = "core_clk"
CLOCK_BUFFER = "BUF"
SCAN_BUFFERS = ("BUF", "HB")
SCAN_INPUT = "SI"
SCAN_OUT_PORT = "scan_out"
LVT_MASTER = re.compile(r"_75t_L$")
BUCKET_UM = 8.0
LISTED = 5                                 # taken spares named in a report line
ROTATED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


# CELL LIBRARY
# Class, size and pin directions of every macro in the kit's LEF files; the first definition wins.
def read_lef(directory):
    masters = {}
    paths = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not paths:
        raise Unreadable(f"no LEF files under {directory}")
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1] if words[1] not in masters else None
                if master:
                    masters[master] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS":
                masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin:
                masters[master]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    if not masters:
        raise Unreadable(f"no macros in the LEF files under {directory}")
    return masters


# FABRIC SETTINGS
# Each cell of a group by name, with its master and whether it belongs to the LVT copy. The copy takes
# the RVT tie-low and the LVT twin of every gate, as the fabric script builds it.
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    cells = re.search(r"^\s*set\s+spare_cells\s+\{(.*?)\}", text, flags=re.M | re.S)
    single = {}
    for name in ("spare_flop", "spare_tie_low", "spare_tie_high"):
        found = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, flags=re.M)
        if not found:
            raise Unreadable(f"no {name} in {path}")
        single[name] = found.group(1)
    words = cells.group(1).split() if cells else []
    if not words or len(words) % 2:
        raise Unreadable(f"no spare_cells list of names and masters in {path}")
    gates = list(zip(words[0::2], words[1::2]))
    roles = collections.OrderedDict()
    roles["tie_low"] = (single["spare_tie_low"], False)
    roles["tie_high"] = (single["spare_tie_high"], False)
    for name, master in gates:
        roles[name] = (master, False)
    roles["flop"] = (single["spare_flop"], False)
    roles["tie_low_lvt"] = (single["spare_tie_low"], True)
    for name, master in gates:
        roles[f"{name}_lvt"] = (master.replace("_75t_R", "_75t_L"), True)
    return roles


# DEF
# Components, ports and the connections of each net, read statement by statement from the sections
# that the check needs. Routing after the first '+' of a net is skipped.
def statements(lines, section):
    buffered = []
    start = None
    for number, line in lines:
        text = line.strip()
        if not buffered and text.startswith("END ") and text.split()[1:2] == [section]:
            return
        if not text:
            continue
        if not buffered:
            start = number
            if not text.startswith("- "):
                raise Unreadable(f"unparsed line {number} in {section}: {text[:100]}")
        buffered.append(text)
        if text.endswith(";"):
            yield start, " ".join(buffered)
            buffered = []
    raise Unreadable(f"no END {section}")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    scale = None
    components, ports, nets = {}, {}, {}
    declared = {}
    lines = enumerate(handle, 1)
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
            section = words[0]
            declared[section] = int(words[1])
            if scale is None:
                raise Unreadable(f"{section} ahead of the UNITS line in {path}")
            for start, text in statements(lines, section):
                if section == "COMPONENTS":
                    read_component(components, text, start, scale)
                elif section == "PINS":
                    read_port(ports, text, start)
                else:
                    read_net(nets, text, start)
    handle.close()
    found = {"COMPONENTS": components, "PINS": ports, "NETS": nets}
    for section, entries in found.items():
        if section not in declared:
            raise Unreadable(f"no {section} section in {path}")
        if len(entries) != declared[section]:
            raise Unreadable(f"{path} declares {declared[section]} {section.lower()} and holds {len(entries)}")
    return components, ports, nets


def read_component(components, text, start, scale):
    found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not found:
        raise Unreadable(f"unplaced or unparsed component at line {start}: {text[:100]}")
    name, master, x, y, orientation = found.groups()
    if name in components:
        raise Unreadable(f"component {name} twice, again at line {start}")
    components[name] = (master, int(x) / scale, int(y) / scale, orientation)


def read_port(ports, text, start):
    found = re.match(r"- (\S+) .*?\+ DIRECTION (\S+)", text)
    if not found:
        raise Unreadable(f"unparsed pin at line {start}: {text[:100]}")
    ports[found.group(1)] = found.group(2)


def read_net(nets, text, start):
    head = re.split(r"\s\+\s|\s;$", text, maxsplit=1)[0].split()
    if len(head) < 2 or (len(head) - 2) % 4:
        raise Unreadable(f"unparsed net at line {start}: {text[:100]}")
    connections = []
    for index in range(2, len(head), 4):
        if head[index] != "(" or head[index + 3] != ")":
            raise Unreadable(f"unparsed net at line {start}: {text[:100]}")
        connections.append((head[index + 1], head[index + 2]))
    if head[1] in nets:
        raise Unreadable(f"net {head[1]} twice, again at line {start}")
    nets[head[1]] = connections


# LAYOUT
class Layout:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN" and instance not in components:
                    raise Unreadable(f"net {net} names {instance}, which is no component")
                if instance == "PIN" and pin not in ports:
                    raise Unreadable(f"net {net} names port {pin}, which is not in PINS")
                self.net_of[instance, pin] = net
        for name, (master, *_) in components.items():
            if master not in masters or masters[master]["size"] is None:
                raise Unreadable(f"no LEF size for {master} of {name}")

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], self.ports[pin])
        return self.masters[self.master(instance)]["pins"].get(pin)

    def pins(self, instance, direction):
        return [pin for pin, way in self.masters[self.master(instance)]["pins"].items() if way == direction]

    def centre(self, instance):
        master, x, y, orientation = self.components[instance]
        width, height = self.masters[master]["size"]
        if orientation in ROTATED:
            width, height = height, width
        return x + width / 2, y + height / 2

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets[net] if self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net, driver):
        return [connection for connection in self.nets[net] if connection != driver]


# SPARES
# A gate is free when its inputs sit on its group's tie net and its outputs are open. A tie-low is free
# while its net reaches only its own group, and a flop while its D is tied and its QN feeds the scan
# chain alone, through the buffers that the repair steps may add.
def scan_only(layout, net, seen):
    if net in seen:
        return False
    seen.add(net)
    for instance, pin in layout.nets[net]:
        if layout.direction(instance, pin) == "OUTPUT":
            continue
        if instance == "PIN":
            if not pin.startswith(SCAN_OUT_PORT):
                return False
        elif pin == SCAN_INPUT:
            continue
        elif layout.master(instance).startswith(SCAN_BUFFERS):
            for output in layout.pins(instance, "OUTPUT"):
                onward = layout.net_of.get((instance, output))
                if onward and not scan_only(layout, onward, seen):
                    return False
        else:
            return False
    return True


def taken_reason(layout, name, group, role):
    tie = f"spare_{group}_low" + ("_lvt" if role.endswith("_lvt") else "")
    base = role.removesuffix("_lvt")
    if base == "tie_low":
        for pin in layout.pins(name, "OUTPUT"):
            net = layout.net_of.get((name, pin))
            if net != tie:
                return f"its output {pin} is on {net or 'no net'}, not {tie}"
            for instance, load in layout.loads(net, (name, pin)):
                if not instance.startswith(f"spare_{group}_"):
                    return f"{tie} reaches {instance} {load}"
        return None
    inputs = ["D"] if base == "flop" else layout.pins(name, "INPUT")
    for pin in inputs:
        net = layout.net_of.get((name, pin))
        if net != tie:
            return f"its input {pin} is on {net or 'no net'}, not {tie}"
    for pin in layout.pins(name, "OUTPUT"):
        net = layout.net_of.get((name, pin))
        if net is None or not layout.loads(net, (name, pin)):
            continue
        if base == "flop" and scan_only(layout, net, set()):
            continue
        others = layout.loads(net, (name, pin))
        inputs = [other for other in others if layout.direction(*other) != "OUTPUT"]
        instance, load = (inputs or others)[0]
        return f"its output {pin} meets {instance} {load} on {net}"
    return None


def find_spares(layout, roles):
    spares, strays = {}, []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        found = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if found and found.group(2) in roles:
            spares[name] = (int(found.group(1)), found.group(2))
        else:
            strays.append(name)
    return spares, strays


# REACH
# Logic cells are bucketed, and each bucket keeps only the spares that can be nearest to some point
# inside it, which keeps the search exact.
def reach(cells, spares):
    buckets = collections.defaultdict(list)
    for name, x, y in cells:
        buckets[int(x // BUCKET_UM), int(y // BUCKET_UM)].append((name, x, y))
    worst = (-1.0, None, None)
    for (column, line), members in buckets.items():
        x0, y0 = column * BUCKET_UM, line * BUCKET_UM
        x1, y1 = x0 + BUCKET_UM, y0 + BUCKET_UM
        nearest, farthest = [], math.inf
        for spare in spares:
            _, sx, sy = spare
            dx = max(x0 - sx, 0.0, sx - x1)
            dy = max(y0 - sy, 0.0, sy - y1)
            far_x = max(abs(sx - x0), abs(sx - x1))
            far_y = max(abs(sy - y0), abs(sy - y1))
            nearest.append((dx * dx + dy * dy, spare))
            farthest = min(farthest, far_x * far_x + far_y * far_y)
        candidates = [spare for distance, spare in nearest if distance <= farthest]
        for name, x, y in members:
            distance, spare = min(((x - sx) ** 2 + (y - sy) ** 2, spare_name)
                                  for spare_name, sx, sy in candidates)
            if distance > worst[0]:
                worst = (distance, (name, x, y), spare)
    return math.sqrt(worst[0]), worst[1], worst[2]


# CLOCK
# Back from the flop's CLK through BUF cells to the core_clk port.
def trace_clock(layout, flop):
    net = layout.net_of.get((flop, "CLK"))
    path, seen = [], set()
    while True:
        if net is None:
            return False, f"{path[-1] if path else 'CLK'} has no clock net"
        if net in seen:
            return False, f"a loop through {net}"
        seen.add(net)
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return False, f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin == CLOCK_PORT:
                return True, f"{CLOCK_PORT} through {len(path)} buffers"
            return False, f"reaches port {pin}, not {CLOCK_PORT}, after {len(path)} buffers"
        master = layout.master(instance)
        if not master.startswith(CLOCK_BUFFER):
            return False, f"{instance} ({master}) drives {net} after {len(path)} buffers"
        path.append(instance)
        inputs = layout.pins(instance, "INPUT")
        if len(inputs) != 1:
            return False, f"buffer {instance} has {len(inputs)} inputs"
        net = layout.net_of.get((instance, inputs[0]))


# REPORT
class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.items = 0
        self.failed = 0

    def check(self, passed, line):
        self.items += 1
        self.failed += not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {line}")

    def finish(self, source):
        verdict = "FAIL" if self.failed or not self.items else "PASS"
        self.lines.append(f"{verdict} fabric of {source}: {self.items - self.failed} of {self.items} items pass")
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as output:
            output.write("\n".join(self.lines) + "\n")
        for line in self.lines[:-1]:
            if line.startswith("FAIL"):
                print(line)
        print(self.lines[-1])
        sys.exit(1 if verdict == "FAIL" else 0)


def run_checks(args, report):
    masters = read_lef(args.lef_dir)
    roles = read_settings(args.settings)
    layout = Layout(*read_def(args.def_path), masters)
    spares, strays = find_spares(layout, roles)
    if not spares:
        raise Unreadable(f"no spare cells in {args.def_path}")
    logic = []
    for name, (master, *_) in layout.components.items():
        kind = masters[master]["class"]
        if name in spares or name in strays or kind == "BLOCK" or kind.endswith(SKIPPED_CLASSES):
            continue
        logic.append((name, *layout.centre(name)))
    if not logic:
        raise Unreadable(f"no logic cells in {args.def_path}")
    report.check(True, f"read: {len(layout.components)} components, {len(layout.nets)} nets, "
                 f"{len(logic)} logic cells, {len(spares)} spares")

    # Groups
    members = collections.defaultdict(set)
    for group, role in spares.values():
        members[group].add(role)
    rvt = {role for role, (_, lvt) in roles.items() if not lvt}
    copy = {role for role, (_, lvt) in roles.items() if lvt}
    with_copy = sum(1 for held in members.values() if held & copy)
    report.check(True, f"groups: {len(members)}, {with_copy} with LVT copies")
    for group in sorted(members):
        held = members[group]
        lacking = sorted(rvt - held) + (sorted(copy - held) if held & copy else [])
        if lacking:
            report.check(False, f"group {group}: lacks {', '.join(lacking)}")
    for name in sorted(strays):
        report.check(False, f"spare {name}: no cell of the fabric by its name")
    wrong = collections.defaultdict(collections.Counter)
    for name, (group, role) in spares.items():
        if layout.master(name) != roles[role][0]:
            wrong[role][layout.master(name)] += 1
    for role, found in wrong.items():
        masters_found = ", ".join(f"{count} {master}" for master, count in sorted(found.items()))
        report.check(False, f"masters {role}: {masters_found}, not {roles[role][0]} of the settings")

    # Spares by type
    free = {}
    taken = collections.defaultdict(list)
    for name, (group, role) in spares.items():
        reason = taken_reason(layout, name, group, role)
        if reason:
            taken[role].append(f"{name} ({reason})")
        else:
            free[name] = (group, role)
    for role in roles:
        placed = sum(1 for _, held in spares.values() if held == role)
        count = placed - len(taken[role])
        line = f"spares {role}: {placed} placed, {count} free"
        if taken[role]:
            listed = sorted(taken[role])
            line += "; taken " + ", ".join(listed[:LISTED]) + (", ..." if len(listed) > LISTED else "")
        report.check(count > 0, line)

    # Reach by master
    types = collections.OrderedDict()
    for name in sorted(spares):
        types.setdefault(layout.master(name), set()).add(spares[name][1])
    for master in sorted(types, key=lambda key: (bool(LVT_MASTER.search(key)), key)):
        limit = args.lvt_reach_um if LVT_MASTER.search(master) else args.reach_um
        names = ", ".join(sorted(types[master]))
        points = [(name, *layout.centre(name)) for name in free if layout.master(name) == master]
        if not points:
            report.check(False, f"reach {master} ({names}): no free spare")
            continue
        distance, (cell, x, y), spare = reach(logic, points)
        report.check(distance <= limit, f"reach {master} ({names}): {distance:.2f} um from {cell} at "
                     f"({x:.2f}, {y:.2f}) to {spare}, limit {limit:.1f} um")

    # Flop clocks
    for name, (group, role) in sorted(spares.items(), key=lambda item: item[1]):
        if role == "flop":
            passed, line = trace_clock(layout, name)
            report.check(passed, f"clock {name}: {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed layout")
    parser.add_argument("--settings", default="flow/spare/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    parser.add_argument("--reach-um", type=float, required=True, help="limit for the RVT types")
    parser.add_argument("--lvt-reach-um", type=float, required=True, help="limit for the LVT copies")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # A crash still writes the report, with the error as a failure.
    report = Report(args.report)
    try:
        run_checks(args, report)
    except Unreadable as error:
        report.check(False, f"read: {error}")
    except Exception as error:
        report.check(False, f"check stopped: {type(error).__name__}: {error}")
    report.finish(args.def_path)


if __name__ == "__main__":
    main()
