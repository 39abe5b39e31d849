#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
DIE = (185.49, 123.66)
CORE = (2.16, 2.16, 183.276, 121.5)
KEEPOUT = (92.016, 34.56, 112.016, 64.56)
FLOP = ("DFFHQNx3_ASAP7_75t_R", 1.188)

# Each break in the case, and the words of the check's failure line that show it.
EXPECTED = {
    "the east corner of the north row packed to about 80%": "corner east of the north row at",
    "a cell inside the keep-out": "1 cells lie in no region",
    "rows that run under the macros": "the regions hold",
}

# Regions that must pass: the west band holds a few cells, and the channels may go over 70%.
SOUND = ["band west of the keep-out", "channels"]


def macros():
    south = [(6.48, "MY"), (21.816, "R0"), (30.348, "MY"), (45.684, "R0"), (54.216, "MY"), (69.552, "R0"),
             (78.084, "MY"), (118.044, "R0"), (126.576, "MY"), (141.912, "R0"), (150.444, "MY"), (165.78, "R0")]
    placed = [("fakeram7_256x32", x, CORE[1], orient) for x, orient in south]
    for pair in range(4):
        x = 41.1 + pair * (2 * 8.93 + 0.108 + 8.0)
        placed += [("fakeram7_256x34", x, 79.488, "R0"), ("fakeram7_256x34", x + 8.93 + 0.108, 79.488, "MY")]
    placed += [("fakeregfile_64x64", CORE[0], 47.52, "MY"), ("fakeregfile_64x64", CORE[0], 75.6, "MY")]
    return placed


def write_case():
    um = lambda value: int(round(value * UNITS))
    orient = {"R0": "N", "MY": "FN"}
    components = [f"- macro_{n} {master} + FIXED ( {um(x)} {um(y)} ) {orient[o]} ;"
                  for n, (master, x, y, o) in enumerate(macros())]
    # One row along the whole core at its foot and head, and the east corner of the north row with
    # six rows of 30 um, which 150 flops fill to about 80%.
    rows = [(CORE[0], CORE[1], CORE[2]), (CORE[0], CORE[3] - 0.27, CORE[2])]
    rows += [(150.0, 100.0 + 0.27 * k, 180.0) for k in range(6)]
    site = 0.054
    row_lines = [f"ROW row_{n} asap7sc7p5t {um(x0)} {um(y)} N DO {round((x1 - x0) / site)} BY 1 STEP {um(site)} 0 ;"
                 for n, (x0, y, x1) in enumerate(rows)]
    cells = []
    for k in range(6):
        for n in range(25):
            cells.append((f"packed_{k}_{n}", 150.0 + n * 1.2, 100.0 + 0.27 * k))
    cells += [("spread_0", 20.0, 60.0), ("spread_1", 40.0, 60.0), ("stray_cell", 100.0, 50.0)]
    components += [f"- {name} {FLOP[0]} + PLACED ( {um(x)} {um(y)} ) N ;" for name, x, y in cells]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN bad_regions ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(DIE[0])} {um(DIE[1])} ) ;", *row_lines,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "BLOCKAGES 1 ;", f"  - PLACEMENT RECT ( {' '.join(str(um(v)) for v in KEEPOUT[:2])} ) "
             f"( {' '.join(str(um(v)) for v in KEEPOUT[2:])} ) ;", "END BLOCKAGES", "END DESIGN"]
    with open(os.path.join(HERE, "bad_regions.def"), "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", help="report of region_density.py on this case")
    args = parser.parse_args()
    if not args.expect:
        write_case()
        return
    report = open(args.expect).read()
    failures = [line for line in report.splitlines() if line.startswith("FAIL")]
    missed = [case for case, words in EXPECTED.items() if not any(words in line for line in failures)]
    wrong = [region for region in SOUND if any(region in line for line in failures)]
    for case in EXPECTED:
        print(f"{'missed' if case in missed else 'caught'}: {case}")
    for region in wrong:
        print(f"failed a sound region: {region}")
    sys.exit(1 if missed or wrong or len(failures) != len(EXPECTED) else 0)


if __name__ == "__main__":
    main()
