#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import (def_header, describe, keepout_box, layer_region, read_abstract, routed_wires,  # noqa: E402
                            settings, tech_layers)

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "link_clk")
SIDES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")
DEF_SECTIONS = ("PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
SHOWN = 3                              # differences named in a failure line
PROBLEMS_SHOWN = 20                    # unread lines named in the report
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}


def um(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return "(" + " ".join(um(value, units) for value in (box.left, box.bottom, box.right, box.top)) + ")"


def listed(items, shown=SHOWN):
    items = list(items)
    more = f" and {len(items) - shown} more" if len(items) > shown else ""
    return "; ".join(items[:shown]) + more


# LEF ABSTRACT
# read_abstract reads and checks every line; the macro's class, origin and each pin's direction and use
# are taken from a second pass over the same lines.
def read_lef(path, units, label, problems):
    found = []
    macro, size, shapes, obstructions = read_abstract(path, units, found)
    problems += [f"{label} {problem}" for problem in found]
    if macro is None:
        problems.append(f"{label}: no MACRO")
    if size is None:
        problems.append(f"{label}: no SIZE")
    header = {"CLASS": None, "ORIGIN": (0, 0)}
    pins = {}
    pin = None
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is None and words[0] == "CLASS":
            header["CLASS"] = " ".join(words[1:])
        elif pin is None and words[0] == "ORIGIN":
            header["ORIGIN"] = tuple(int(round(float(value) * units)) for value in words[1:3])
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
    for name, use, layer, shape in shapes:
        pins.setdefault(name, {"direction": None, "use": use, "shapes": []})["shapes"].append((layer, shape))
    return {"macro": macro, "size": size, "header": header, "pins": pins, "obstructions": obstructions}


def shape_text(layer, shape, units):
    if shape.is_box():
        return f"{layer} {box_text(shape.bbox(), units)}"
    return f"{layer} polygon of {shape.num_points()} points in {box_text(shape.bbox(), units)}"


def compare_abstract_pin(reference, candidate, units):
    found = []
    for key in ("direction", "use"):
        if reference[key] != candidate[key]:
            found.append(f"{key} {candidate[key]}, reference {reference[key]}")
    reference_shapes = sorted(shape_text(layer, shape, units) for layer, shape in reference["shapes"])
    candidate_shapes = sorted(shape_text(layer, shape, units) for layer, shape in candidate["shapes"])
    reference_layers = sorted({layer for layer, shape in reference["shapes"]})
    candidate_layers = sorted({layer for layer, shape in candidate["shapes"]})
    if reference_layers != candidate_layers:
        found.append(f"layers {' '.join(candidate_layers) or 'none'}, reference {' '.join(reference_layers) or 'none'}")
    elif reference_shapes != candidate_shapes:
        lost = [text for text in reference_shapes if text not in candidate_shapes]
        gained = [text for text in candidate_shapes if text not in reference_shapes]
        if len(reference_shapes) == 1 and len(candidate_shapes) == 1:
            found.append(f"moved to {candidate_shapes[0]}, reference {reference_shapes[0]}")
        else:
            found.append(f"{len(gained)} shapes of {len(candidate_shapes)} not in the reference, "
                         f"{len(lost)} of the reference's {len(reference_shapes)} missing"
                         + (f", first {lost[0]}" if lost else f", first {gained[0]}"))
    return found


# DEF PINS
# The PINS section is read statement by statement; a keyword the check does not know fails the check.
def read_def(path, label, problems):
    sections = set()
    statements = []
    declared = None
    inside = False
    text = []
    for line in open(path):
        if inside:
            if line.startswith("END PINS"):
                inside = False
                statements = " ".join(text).replace("(", " ( ").replace(")", " ) ").split(";")
                continue
            text.append(line)
        elif line.startswith(DEF_SECTIONS):
            words = line.split()
            if words[0] in DEF_SECTIONS:
                sections.add(words[0])
            if words[0] == "PINS":
                inside = True
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
        elif line.startswith("END DESIGN"):
            sections.add("END DESIGN")
    if inside:
        problems.append(f"{label}: no END PINS")
    for section in DEF_SECTIONS + ("END DESIGN",):
        if section not in sections:
            problems.append(f"{label}: no {section} section" if section != "END DESIGN" else f"{label}: no END DESIGN")
    pins = {}
    for statement in statements:
        tokens = statement.split()
        if not tokens:
            continue
        pin = parse_def_pin(tokens, f"{label} pin", problems)
        if pin is None:
            continue
        name, record = pin
        if name in pins:
            problems.append(f"{label}: pin {name} written twice")
        pins[name] = record
    if declared is not None and declared != len(pins):
        problems.append(f"{label}: PINS {declared} declared, {len(pins)} read")
    return pins


def read_points(tokens, start):
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            return None, index
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return points, index


def parse_def_pin(tokens, label, problems):
    if tokens[0] != "-" or len(tokens) < 2:
        problems.append(f"{label}: unread statement: {' '.join(tokens[:8])}")
        return None
    name = tokens[1]
    record = {"direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def new_port():
        record["ports"].append({"shapes": [], "placement": None})
        return record["ports"][-1]

    try:
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError(f"unread word {tokens[index]}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "NET":
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword in ("DIRECTION", "USE"):
                record[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "PORT":
                port = new_port()
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                port = port or new_port()
                layer = tokens[index]
                index += 1
                rules = []
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rules += tokens[index:index + 2]
                    index += 2
                points, index = read_points(tokens, index)
                wanted = {"LAYER": lambda count: count == 2, "POLYGON": lambda count: count >= 3,
                          "VIA": lambda count: count == 1}[keyword]
                if points is None or not wanted(len(points)):
                    raise ValueError(f"unread {keyword} {layer}")
                port["shapes"].append((keyword, layer, " ".join(rules), tuple(points)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port = port or new_port()
                points, index = read_points(tokens, index)
                if points is None or len(points) != 1:
                    raise ValueError(f"unread {keyword}")
                if tokens[index] not in ORIENTATIONS:
                    raise ValueError(f"unread orientation {tokens[index]}")
                port["placement"] = (points[0], tokens[index])
                index += 1
            else:
                raise ValueError(f"unread keyword {keyword}")
    except (IndexError, ValueError) as error:
        problems.append(f"{label} {name}: {error}")
        return None
    return name, record


def placed_shapes(port, units):
    if port["placement"] is None:
        return sorted(f"{layer} unplaced" for kind, layer, rules, points in port["shapes"])
    (x, y), orient = port["placement"]
    trans = db.Trans(db.Vector(x, y)) * ORIENTATIONS[orient]
    texts = []
    for kind, layer, rules, points in port["shapes"]:
        if kind == "VIA":
            texts.append(f"via {layer} at " + " ".join(um(value, units) for value in trans * db.Point(*points[0])))
            continue
        if kind == "LAYER":
            shape = db.Polygon(db.Box(*points[0], *points[1]))
        else:
            shape = db.Polygon([db.Point(*point) for point in points])
        texts.append(shape_text(layer, shape.transformed(trans), units) + (f" {rules}" if rules else ""))
    return sorted(texts)


def compare_def_pin(reference, candidate, units):
    found = []
    for key in ("direction", "use"):
        if reference[key] != candidate[key]:
            found.append(f"{key} {candidate[key]}, reference {reference[key]}")
    order = lambda port: (port["placement"] or ((0, 0), ""), sorted(port["shapes"]))
    reference_ports = sorted(reference["ports"], key=order)
    candidate_ports = sorted(candidate["ports"], key=order)
    if len(reference_ports) != len(candidate_ports):
        found.append(f"{len(candidate_ports)} ports, reference {len(reference_ports)}")
        return found
    for ours, theirs in zip(candidate_ports, reference_ports):
        layers = sorted({shape[1] for shape in ours["shapes"]})
        reference_layers = sorted({shape[1] for shape in theirs["shapes"]})
        if layers != reference_layers:
            found.append(f"layers {' '.join(layers)}, reference {' '.join(reference_layers)}")
            continue
        if sorted(ours["shapes"]) == sorted(theirs["shapes"]) and ours["placement"] == theirs["placement"]:
            continue
        shapes, reference_shapes = placed_shapes(ours, units), placed_shapes(theirs, units)
        orient = ours["placement"][1] if ours["placement"] else "unplaced"
        reference_orient = theirs["placement"][1] if theirs["placement"] else "unplaced"
        if len(shapes) == 1 and len(reference_shapes) == 1:
            found.append(f"moved to {shapes[0]} {orient}, reference {reference_shapes[0]} {reference_orient}")
        elif shapes == reference_shapes:
            found.append(f"placed {orient}, reference {reference_orient}, the shapes the same")
        else:
            lost = [text for text in reference_shapes if text not in shapes]
            gained = [text for text in shapes if text not in reference_shapes]
            found.append(f"{len(gained)} shapes of {len(shapes)} not in the reference, "
                         f"{len(lost)} of the reference's {len(reference_shapes)} missing"
                         + (f", first {lost[0]}" if lost else f", first {gained[0]}"))
    return found


# PIN ORDER
def read_pin_order(path, label, problems):
    records = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) != 4 or words[0] not in SIDES:
                raise ValueError
            records.append((words[1], words[0], round(float(words[2]), 4), words[3]))
        except ValueError:
            problems.append(f"{label} line {number}: unread line: {line.strip()}")
    if not records:
        problems.append(f"{label}: no pins")
    return records


# CLOCK SUMMARY
def read_clocks(path, label, problems):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) >= 4 and words[2] == "mean_arrival_ps":
                key = (words[0], words[1])
                if key in arrivals:
                    problems.append(f"{label} line {number}: a second line for {' '.join(key)}")
                arrivals[key] = float(words[3])
            elif len(words) >= 3 and words[1] == "clock_pin_slew_ps":
                float(words[2])
            else:
                raise ValueError
        except ValueError:
            problems.append(f"{label} line {number}: unread line: {line.strip()}")
    return arrivals


# METAL OVER THE KEEP-OUT
# One layout is held at a time, and only its shapes inside the keep-out are kept.
def keepout_metal(path, tech_lef, layers, box_region, units, label, problems):
    layout = routed_wires(path, tech_lef)
    if abs(layout.dbu * units - 1) > 1e-9:
        problems.append(f"{label}: read at {layout.dbu} um, not 1/{units}")
    clipped = {}
    count = 0
    for layer in layers:
        whole = layer_region(layout, layer)
        count += whole.count()
        clipped[layer] = whole & box_region
    if not count:
        problems.append(f"{label}: no shapes on {' '.join(layers)}")
    del layout
    return clipped


def obstruction_region(obstructions, layer, box_region):
    region = db.Region()
    for name, shape in obstructions:
        if name == layer:
            region.insert(shape)
    return region.merged() & box_region


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failed = 0

    def note(self, line):
        self.lines.append(line)
        print(line)

    def check(self, passed, line):
        self.failed += not passed
        self.note(f"{'pass' if passed else 'FAIL'} {line}")

    def finish(self):
        self.note(f"drop-in check: {'FAIL' if self.failed else 'pass'}")
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as output:
            output.write("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failed else 0)


def compare_pins(report, kind, reference_pins, candidate_pins, compare, units):
    supply = {name for name, record in list(reference_pins.items()) + list(candidate_pins.items())
              if record["use"] in SUPPLY_USES}
    for group, label in ((False, "signal pins"), (True, "supply pins")):
        names = sorted(name for name in reference_pins if (name in supply) == group)
        found = [f"{name} missing" for name in names if name not in candidate_pins]
        found += [f"{name} extra" for name in sorted(candidate_pins)
                  if name not in reference_pins and (name in supply) == group]
        for name in names:
            if name in candidate_pins:
                found += [f"{name} {text}" for text in compare(reference_pins[name], candidate_pins[name], units)]
        title = f"{kind} {label} {' '.join(names)}" if group else f"{kind} {label}"
        if not names:
            report.check(False, f"{title}: none in the reference")
        elif found:
            differing = len({text.split()[0] for text in found})
            report.check(False, f"{title}: {differing} of {len(names)} differ: {listed(found)}")
        else:
            report.check(True, f"{title}: {len(names)} the same")


def compare_order(report, reference_order, candidate_order):
    reference_map = {record[0]: record[1:] for record in reference_order}
    candidate_map = {record[0]: record[1:] for record in candidate_order}
    place = lambda record: "{} {:.4f} {}".format(*record)
    found = [f"{name} missing" for name in reference_map if name not in candidate_map]
    found += [f"{name} extra" for name in candidate_map if name not in reference_map]
    found += [f"{name} at {place(candidate_map[name])}, reference {place(record)}"
              for name, record in reference_map.items() if name in candidate_map and candidate_map[name] != record]
    if not found and reference_order != candidate_order:
        line = next(number for number, (ours, theirs) in enumerate(zip(candidate_order, reference_order), 1)
                    if ours != theirs)
        found.append(f"the order differs from line {line}")
    if found:
        report.check(False, f"pin order: {len(found)} of {len(reference_order)} differ: {listed(found)}")
    else:
        report.check(True, f"pin order: {len(reference_order)} pins the same")


def check_opening(report, level, abstract, open_layers, box_region, units):
    closed = db.Region()
    named = set()
    shapes = [(f"OBS {layer}", layer, shape) for layer, shape in abstract["obstructions"]]
    shapes += [(f"pin {pin} {layer}", layer, shape) for pin, record in abstract["pins"].items()
               for layer, shape in record["shapes"]]
    for name, layer, shape in shapes:
        if layer in open_layers and not (db.Region(shape) & box_region).is_empty():
            closed.insert(shape)
            named.add(name)
    title = f"keep-out opening in the {level} abstract"
    if named:
        report.check(False, f"{title}: {listed(sorted(named))} inside, {describe(closed & box_region, units)}")
    else:
        report.check(True, f"{title}: nothing on {open_layers[0]} to {open_layers[-1]}")


def run_checks(args, report):
    levels = ("reference", "candidate")
    inputs = {level: {kind: getattr(args, f"{level}_{kind}") for kind in ("def", "lef", "pins", "clocks")}
              for level in levels}
    for level in levels:
        report.note(f"{level}: " + " ".join(inputs[level].values()))
    missing = [path for paths in inputs.values() for path in paths.values() if not os.path.isfile(path)]
    missing += [path for path in (args.tech_lef, args.settings) if not os.path.isfile(path)]
    for path in missing:
        report.check(False, f"inputs: no file {path}")
    if missing:
        report.finish()

    # INPUTS
    wanted = settings(args.settings)
    layers = tech_layers(args.tech_lef)
    names = [name for name, kind in layers]
    absent = [name for name in wanted["layers"] if name not in names]
    if absent:
        report.check(False, f"inputs: keep-out layers {' '.join(absent)} are not in {args.tech_lef}")
        report.finish()
    # The keep-out layers and everything under them, up to the cut above, stay open, as check_abstract.py has it.
    open_below = max(names.index(name) for name in wanted["layers"]) + 2
    open_layers = names[:open_below]
    upper_layers = [name for name, kind in layers[open_below:] if kind in ("ROUTING", "CUT")]

    problems = []
    data = {}
    for level in levels:
        paths = inputs[level]
        units, die, blockages = def_header(paths["def"])
        if units is None or die is None:
            problems.append(f"{level} layout: no UNITS or DIEAREA")
            units = units or 1000
        data[level] = {
            "units": units, "die": die, "blockages": blockages,
            "def_pins": read_def(paths["def"], f"{level} layout", problems),
            "abstract": read_lef(paths["lef"], units, f"{level} abstract", problems),
            "order": read_pin_order(paths["pins"], f"{level} pin order", problems),
            "clocks": read_clocks(paths["clocks"], f"{level} clocks", problems),
        }
    for problem in problems[:PROBLEMS_SHOWN]:
        report.check(False, f"inputs: {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        report.check(False, f"inputs: {len(problems) - PROBLEMS_SHOWN} more unread lines")
    if not problems:
        report.check(True, "inputs: every line of the abstracts, pin orders, clock summaries and layout pins read")
    reference, candidate = data["reference"], data["candidate"]
    units = reference["units"]
    if candidate["units"] != units:
        report.check(False, f"outline layout: units {candidate['units']}, reference {units}")
        report.finish()
    if reference["die"] is None or candidate["die"] is None:
        report.finish()

    # OUTLINE
    die_text = lambda die: "({} {}) ({} {})".format(*(um(value, units) for value in die))
    report.check(candidate["die"] == reference["die"],
                 f"outline layout: die {die_text(candidate['die'])}, reference {die_text(reference['die'])} um")
    size_text = lambda size: " x ".join(um(value, units) for value in size) if size else "none"
    header_text = lambda header: "CLASS {} ORIGIN {}".format(header["CLASS"],
                                                             " ".join(um(value, units) for value in header["ORIGIN"]))
    ours, theirs = candidate["abstract"], reference["abstract"]
    report.check(ours["size"] is not None and ours["size"] == theirs["size"],
                 f"outline abstract: SIZE {size_text(ours['size'])}, reference {size_text(theirs['size'])} um")
    report.check(ours["header"] == theirs["header"],
                 f"outline abstract: {header_text(ours['header'])}, reference {header_text(theirs['header'])}")

    # KEEP-OUT
    boxes = {level: keepout_box(wanted, units, data[level]["die"], data[level]["blockages"]) for level in levels}
    keepout_text = lambda box: "none" if box is None else "({} {} {} {})".format(*(um(value, units) for value in box))
    report.check(boxes["reference"] is not None and boxes["candidate"] == boxes["reference"],
                 "keep-out: placement blockage of {} x {} um at {}, reference {}".format(
                     *wanted["size"], keepout_text(boxes["candidate"]), keepout_text(boxes["reference"])))
    # Both abstracts are held to the reference's keep-out, which is where the chip leaves its opening.
    box = boxes["reference"] or boxes["candidate"]
    if box is None:
        report.finish()
    box_region = db.Region(db.Box(*box))
    for level in levels:
        check_opening(report, level, data[level]["abstract"], open_layers, box_region, units)

    # PINS
    compare_pins(report, "abstract", reference["abstract"]["pins"], candidate["abstract"]["pins"],
                 compare_abstract_pin, units)
    compare_pins(report, "layout", reference["def_pins"], candidate["def_pins"], compare_def_pin, units)
    compare_order(report, reference["order"], candidate["order"])

    # METAL OVER THE KEEP-OUT
    problems = []
    metal = {level: keepout_metal(inputs[level]["def"], args.tech_lef, upper_layers, box_region, units,
                                  f"{level} layout", problems) for level in levels}
    for problem in problems:
        report.check(False, f"metal over the keep-out: {problem}")
    area = lambda region: f"{region.area() / units / units:.3f}"
    for layer in upper_layers:
        ours, theirs = metal["candidate"][layer], metal["reference"][layer]
        excess = ours - theirs
        line = (f"metal {layer} over the keep-out: {area(ours)} um2, reference {area(theirs)} um2, "
                f"{area(theirs - ours)} um2 of the reference's not present")
        report.check(excess.is_empty(), line if excess.is_empty() else f"{line}, outside the reference's "
                     f"{describe(excess, units)}")

    for layer in upper_layers:
        ours = obstruction_region(candidate["abstract"]["obstructions"], layer, box_region)
        theirs = obstruction_region(reference["abstract"]["obstructions"], layer, box_region)
        excess = ours - theirs
        line = f"abstract obstructions {layer} over the keep-out: {area(ours)} um2, reference {area(theirs)} um2"
        report.check(excess.is_empty(), line if excess.is_empty() else f"{line}, outside the reference's "
                     f"{describe(excess, units)}")

    # CLOCK ARRIVAL
    limit = args.arrival_tolerance_ps
    for corner in CORNERS:
        for clock in CLOCKS:
            arrivals = {level: data[level]["clocks"].get((corner, clock)) for level in levels}
            title = f"clock arrival {corner} {clock}:"
            if None in arrivals.values():
                absent = " and ".join(level for level in levels if arrivals[level] is None)
                report.check(False, f"{title} no mean arrival in the {absent} clock summary")
                continue
            apart = arrivals["candidate"] - arrivals["reference"]
            report.check(abs(apart) <= limit, f"{title} {arrivals['candidate']:.1f} ps, reference "
                         f"{arrivals['reference']:.1f} ps, {apart:+.1f} ps against a limit of {limit:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    for level in ("reference", "candidate"):
        parser.add_argument(f"--{level}-def", required=True, help="the routed layout")
        parser.add_argument(f"--{level}-lef", required=True, help="the hand-off abstract")
        parser.add_argument(f"--{level}-pins", required=True, help="the hand-off pin order")
        parser.add_argument(f"--{level}-clocks", required=True, help="the final clock summary")
    parser.add_argument("--arrival-tolerance-ps", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # A crash still writes the report, with the error as a failure.
    report = Report(args.report)
    try:
        run_checks(args, report)
    except Exception as error:
        report.check(False, f"check stopped: {type(error).__name__}: {error}")
    report.finish()


if __name__ == "__main__":
    main()
