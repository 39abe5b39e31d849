#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FOLDER = os.path.join(HERE, "dropin")
UNITS = 1000
DIE = (60.0, 80.0)
CORE = (2.16, 2.16, 57.84, 77.84)
KEEPOUT = (23.0, 17.0, 43.0, 47.0)     # 20 x 30 um at 0.55, 0.40 of the die
MOVED_PIN = "syn_data[1]"

# Each break in the candidate, and the failure lines of check_dropin.py that must name it.
EXPECTED = {
    "a signal pin moved 0.384 um along the west edge": [
        "abstract signal pins: 1 of 10 differ: syn_data[1] moved",
        "layout signal pins: 1 of 10 differ: syn_data[1] moved",
        "pin order: 1 of 10 differ: syn_data[1] at west 31.7760 M4",
    ],
    "an M6 signal wire across the keep-out": [
        "metal M6 over the keep-out",
        "abstract obstructions M6 over the keep-out",
    ],
    "core_clk arriving 12 ps late at TT": ["clock arrival TT core_clk: 191.7 ps, reference 179.7 ps, +12.0 ps"],
    "the VSS pin left out": [
        "abstract supply pins VDD VSS: 1 of 2 differ: VSS missing",
        "layout supply pins VDD VSS: 1 of 2 differ: VSS missing",
    ],
}

# Parts of the candidate that must pass. The candidate also lacks the reference's M5 signal wire over
# the keep-out, which is reported but allowed.
SOUND = [
    "inputs: every line",
    "outline layout",
    "outline abstract: SIZE",
    "outline abstract: CLASS",
    "keep-out: placement blockage",
    "keep-out opening in the reference abstract",
    "keep-out opening in the candidate abstract",
    "metal M5 over the keep-out",
    "metal V5 over the keep-out",
    "metal M8 over the keep-out",
    "metal M9 over the keep-out",
    "abstract obstructions M5 over the keep-out",
    "clock arrival SS link_clk",
    "clock arrival TT link_clk",
    "clock arrival FF link_clk",
]

# SIGNAL PINS
# name, direction, edge, position along the edge, layer
PINS = [
    ("link_clk", "INPUT", "west", 30.0, "M4"),
    ("syn_valid", "INPUT", "west", 31.008, "M4"),
    ("syn_data[0]", "INPUT", "west", 31.2, "M4"),
    ("syn_data[1]", "INPUT", "west", 31.392, "M4"),
    ("syn_ready", "OUTPUT", "west", 31.584, "M4"),
    ("clu_valid", "OUTPUT", "east", 40.8, "M4"),
    ("clu_data[0]", "OUTPUT", "east", 40.992, "M4"),
    ("clu_ready", "INPUT", "east", 41.184, "M4"),
    ("scan_en", "INPUT", "south", 30.48, "M5"),
    ("core_clk", "INPUT", "north", 33.024, "M5"),
]
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024

# SUPPLY
# Stripes as layer, width, net, and the centre line: a fixed x for vertical layers, a fixed y otherwise.
M9_WIDTH = 1.776
SUPPLY_Y = (2.151, 77.849)             # M9 stripe and pin ends
STRIPES = [
    ("M9", M9_WIDTH, "VDD", "x", 12.0), ("M9", M9_WIDTH, "VDD", "x", 30.0),
    ("M9", M9_WIDTH, "VSS", "x", 36.0), ("M9", M9_WIDTH, "VSS", "x", 48.0),
    ("M8", M9_WIDTH, "VDD", "y", 26.0), ("M8", M9_WIDTH, "VSS", "y", 38.0),
    ("M7", 0.544, "VDD", "x", 25.0), ("M7", 0.544, "VSS", "x", 41.0),
    ("M6", 0.288, "VDD", "y", 20.0), ("M6", 0.288, "VDD", "y", 44.0), ("M6", 0.288, "VSS", "y", 32.0),
    ("M5", 0.12, "VDD", "x", 27.0), ("M5", 0.12, "VSS", "x", 39.0),
]
VIAS = [("VIA89", "VDD", 12.0, 26.0), ("VIA89", "VDD", 30.0, 26.0), ("VIA89", "VSS", 36.0, 38.0),
        ("VIA89", "VSS", 48.0, 38.0), ("VIA56", "VDD", 27.0, 20.0), ("VIA56", "VDD", 27.0, 44.0),
        ("VIA56", "VSS", 39.0, 32.0)]

# SIGNAL WIRES
# net: segments of layer, width and two end points. The reference takes scan_en north over the
# keep-out on M5; the candidate goes round it, and crosses it with clu_valid on M6.
WIDTHS = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
REFERENCE_WIRES = {
    "syn_data[0]": [("M4", (0.042, 31.2), (10.0, 31.2))],
    "syn_data[1]": [("M4", (0.042, 31.392), (10.0, 31.392))],
    "scan_en": [("M5", (30.48, 0.042), (30.48, 55.0))],
    "clu_valid": [("M4", (59.958, 40.8), (50.0, 40.8))],
}
CANDIDATE_WIRES = {
    "syn_data[0]": [("M4", (0.042, 31.2), (10.0, 31.2))],
    "syn_data[1]": [("M4", (0.042, 31.776), (10.0, 31.776))],
    "scan_en": [("M5", (30.48, 0.042), (30.48, 12.0)), ("M4", (30.48, 12.0), (18.0, 12.0)),
                ("M5", (18.0, 12.0), (18.0, 55.0))],
    "clu_valid": [("M4", (59.958, 40.8), (46.0, 40.8)), ("M6", (46.0, 40.8), (20.0, 40.8))],
}

# CLOCK SUMMARIES
# corner, clock: mean arrival in ps
REFERENCE_ARRIVALS = {("SS", "core_clk"): 244.5, ("SS", "link_clk"): 63.0, ("TT", "core_clk"): 179.7,
                      ("TT", "link_clk"): 46.4, ("FF", "core_clk"): 143.3, ("FF", "link_clk"): 37.5}
CANDIDATE_ARRIVALS = {("SS", "core_clk"): 241.6, ("SS", "link_clk"): 63.5, ("TT", "core_clk"): 191.7,
                      ("TT", "link_clk"): 46.7, ("FF", "core_clk"): 145.7, ("FF", "link_clk"): 37.7}

um = lambda value: int(round(value * UNITS))
text = lambda value: f"{value:.3f}".rstrip("0").rstrip(".")


def pin_box(edge, position):
    width, height = DIE
    half = PIN_WIDTH / 2
    return {
        "west": (0.0, position - half, PIN_DEPTH, position + half),
        "east": (width - PIN_DEPTH, position - half, width, position + half),
        "south": (position - half, 0.0, position + half, PIN_DEPTH),
        "north": (position - half, height - PIN_DEPTH, position + half, height),
    }[edge]


def stripe_box(layer, axis, centre, width):
    half = width / 2
    if axis == "x":
        bottom, top = SUPPLY_Y if layer == "M9" else (CORE[1], CORE[3])
        return (centre - half, bottom, centre + half, top)
    return (CORE[0], centre - half, CORE[2], centre + half)


def wire_box(layer, start, end):
    # Routed wires run half their width past each end point.
    half = WIDTHS[layer] / 2
    (x0, y0), (x1, y1) = sorted([start, end])
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def clip(box):
    x0, y0, x1, y1 = box
    k0, k1, k2, k3 = KEEPOUT
    clipped = (max(x0, k0), max(y0, k1), min(x1, k2), min(y1, k3))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def level_pins(candidate):
    pins = []
    for name, direction, edge, position, layer in PINS:
        if candidate and name == MOVED_PIN:
            position += 0.384
        pins.append((name, direction, edge, position, layer))
    return pins


def supplies(candidate):
    return ["VDD"] if candidate else ["VDD", "VSS"]


# LEF ABSTRACT
def write_lef(path, candidate, wires):
    rect = lambda box: "        RECT  " + " ".join(text(value) for value in box) + " ;"
    lines = [
        f"# Written by tests/cases/bad_dropin.py: the {'candidate' if candidate else 'reference'} abstract.",
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
        "END UNITS", "", "MACRO ufd_engine", "  FOREIGN ufd_engine 0 0 ;", "  CLASS BLOCK ;",
        f"  SIZE {text(DIE[0])} BY {text(DIE[1])} ;",
    ]
    for name, direction, edge, position, layer in level_pins(candidate):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", rect(pin_box(edge, position)), "    END", f"  END {name}"]
    for net in supplies(candidate):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
                  "    PORT", "      LAYER M9 ;"]
        lines += [rect(stripe_box(layer, axis, centre, width))
                  for layer, width, owner, axis, centre in STRIPES if layer == "M9" and owner == net]
        lines += ["    END", f"  END {net}"]

    # Everything outside the keep-out is covered, and inside it the layers from M5 up show the metal exactly.
    x0, y0, x1, y1 = KEEPOUT
    around = [(CORE[0], CORE[1], x0, CORE[3]), (x1, CORE[1], CORE[2], CORE[3]),
              (x0, CORE[1], x1, y0), (x0, y1, x1, CORE[3])]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(box) for box in around]
        inside = [clip(stripe_box(name, axis, centre, width)) for name, width, net, axis, centre in STRIPES
                  if name == layer]
        inside += [clip(wire_box(name, start, end)) for segments in wires.values()
                   for name, start, end in segments if name == layer]
        lines += [rect(box) for box in inside if box]
    lines += ["  END", "END ufd_engine", "", "END LIBRARY"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# DEF LAYOUT
def write_def(path, candidate, wires):
    point = lambda x, y: f"( {um(x)} {um(y)} )"
    lines = [
        f"# Written by tests/cases/bad_dropin.py: the {'candidate' if candidate else 'reference'} layout.",
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ufd_engine ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) {point(*DIE)} ;",
    ]
    pins = level_pins(candidate)
    nets = supplies(candidate)
    lines.append(f"PINS {len(pins) + len(nets)} ;")
    for net in nets:
        anchor_x, anchor_y = next(centre for layer, width, owner, axis, centre in STRIPES
                                  if layer == "M9" and owner == net), sum(SUPPLY_Y) / 2
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        for layer, width, owner, axis, centre in STRIPES:
            if layer == "M9" and owner == net:
                x0, y0, x1, y1 = stripe_box(layer, axis, centre, width)
                corners = f"{point(x0 - anchor_x, y0 - anchor_y)} {point(x1 - anchor_x, y1 - anchor_y)}"
                lines.append(f"        + LAYER M9 {corners}")
        lines.append(f"        + FIXED {point(anchor_x, anchor_y)} N ;")
    for name, direction, edge, position, layer in pins:
        x0, y0, x1, y1 = pin_box(edge, position)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        corners = f"{point(x0 - centre_x, y0 - centre_y)} {point(x1 - centre_x, y1 - centre_y)}"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} {corners}", f"        + PLACED {point(centre_x, centre_y)} N ;"]
    lines.append("END PINS")

    box = f"{point(*KEEPOUT[:2])} {point(*KEEPOUT[2:])}"
    lines.append("BLOCKAGES 5 ;")
    lines += [f"    - LAYER {layer} RECT {box} ;" for layer in ("M1", "M2", "M3", "M4")]
    lines += [f"    - PLACEMENT RECT {box} ;", "END BLOCKAGES"]

    lines.append("SPECIALNETS 2 ;")
    for net in ("VDD", "VSS"):
        routes = []
        for layer, width, owner, axis, centre in STRIPES:
            if owner != net:
                continue
            x0, y0, x1, y1 = stripe_box(layer, axis, centre, width)
            ends = (point(centre, y0), point(centre, y1)) if axis == "x" else (point(x0, centre), point(x1, centre))
            routes.append(f"{layer} {um(width)} + SHAPE STRIPE {ends[0]} {ends[1]}")
        for via, owner, x, y in VIAS:
            if owner == net:
                routes.append(f"{'M8' if via == 'VIA89' else 'M5'} 0 + SHAPE STRIPE {point(x, y)} {via}")
        use = "POWER" if net == "VDD" else "GROUND"
        pin = f"( PIN {net} ) " if net in nets else ""
        lines.append(f"    - {net} {pin}+ USE {use}")
        lines.append("      + ROUTED " + "\n      NEW ".join(routes) + " ;")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(wires)} ;")
    for net, segments in wires.items():
        routes = [f"{layer} {point(*start)} {point(*end)}" for layer, start, end in segments]
        lines.append(f"    - {net} ( PIN {net} ) + USE SIGNAL")
        lines.append("      + ROUTED " + "\n      NEW ".join(routes) + " ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# PIN ORDER AND CLOCKS
def write_pin_order(path, candidate):
    edges = ("west", "east", "south", "north")
    pins = sorted(level_pins(candidate), key=lambda pin: (edges.index(pin[2]), pin[3]))
    level = "candidate" if candidate else "reference"
    with open(path, "w") as output:
        output.write(f"# Written by tests/cases/bad_dropin.py: the {level} pin order.\n")
        for name, direction, edge, position, layer in pins:
            output.write(f"{edge:<5} {name:<16} {position:8.4f} {layer}\n")


def write_clocks(path, arrivals):
    lines = ["# Written by tests/cases/bad_dropin.py: a final clock summary."]
    for (corner, clock), mean in arrivals.items():
        lines.append(f"{corner:<3} {clock:<9} mean_arrival_ps {mean:6.1f} registers_ps {mean - 5.0:6.1f} "
                     f"to {mean + 6.0:6.1f} setup_skew_ps {40.0:6.1f}  "
                     f"port_offset_ps {6.0:6.1f} (u_core.u_engine.entry_reg/CLK)  "
                     f"macro_offset_ps {12.0:6.1f} (u_core.u_bank.u_macro/clk)")
    lines.append("TT  clock_pin_slew_ps 41.0 (u_core.u_bank.u_macro/clk)")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_case():
    os.makedirs(FOLDER, exist_ok=True)
    for level, candidate, wires, arrivals in (("reference", False, REFERENCE_WIRES, REFERENCE_ARRIVALS),
                                              ("candidate", True, CANDIDATE_WIRES, CANDIDATE_ARRIVALS)):
        write_lef(os.path.join(FOLDER, f"{level}.lef"), candidate, wires)
        write_def(os.path.join(FOLDER, f"{level}.def"), candidate, wires)
        write_pin_order(os.path.join(FOLDER, f"{level}.pins"), candidate)
        write_clocks(os.path.join(FOLDER, f"{level}_clocks.txt"), arrivals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", help="report of check_dropin.py on this case")
    args = parser.parse_args()
    if not args.expect:
        write_case()
        return
    report = open(args.expect).read().splitlines()
    failures = [line[len("FAIL "):] for line in report if line.startswith("FAIL ")]
    passes = [line[len("pass "):] for line in report if line.startswith("pass ")]
    status = 0
    for case, lines in EXPECTED.items():
        missed = [words for words in lines if not any(line.startswith(words) for line in failures)]
        print(f"{'missed' if missed else 'caught'}: {case}")
        for words in missed:
            print(f"  no failure line starting with: {words}")
        status |= bool(missed)
    for part in SOUND:
        if not any(line.startswith(part) for line in passes):
            print(f"failed a sound part: {part}")
            status = 1
    wanted = sum(len(lines) for lines in EXPECTED.values())
    if len(failures) != wanted:
        print(f"{len(failures)} failure lines, {wanted} expected")
        status = 1
    if not report or report[-1] != "drop-in check: FAIL":
        print("the report does not end in the check's failure")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
