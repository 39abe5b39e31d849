#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
DIE = (198.045, 132.03)
SMALL_DIE = (60.0, 60.0)
STRAP_WIDTH = 1.776
STRAP_PITCH = 5.556
STRAPS = 34
FIRST_STRAP = {"VDD": 9.721, "VSS": 6.943}
STRAP_SPAN = {"VDD": (2.151, 129.879), "VSS": (2.151, 130.063)}

# Each break in bad_bump.def and bad_bump_die.def, and the words of the failure line that show it.
EXPECTED = {
    "a VSS strap on M9 running east": ("bad", "unparsed M9 line of VSS"),
    "no usable M9 strap of VSS": ("bad", "no M9 strap of VSS"),
    "a die on which some offsets leave VDD without a whole pad": ("bad", "leave no whole pad of VDD"),
    "a die on which some offsets leave VSS without a whole pad": ("bad", "leave no whole pad of VSS"),
    "no DIEAREA": ("no_die", "no two-point DIEAREA"),
}

# Lines of bad_bump.def that the check must read without complaint.
ALLOWED = {
    "a VDD strap on M9 whose end point repeats x as *": "M9 line of VDD",
    "an M8 strap of VSS": "M8",
}

# The sound case has the straps of the routed layout, so it must choose the layout's worst offset.
SOUND = "chosen offset (40.5, 24.5) um: whole pads VDD 3, VSS 3; farthest from VDD 122.0 um at (198.0, 132.0)"


def um(value):
    return int(round(value * UNITS))


def write_def(name, die, nets):
    lines = [f"# Written by tests/cases/bad_bump.py: {name}.",
             "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ufd_engine ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;"]
    if die:
        lines.append(f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;")
    lines.append(f"SPECIALNETS {len(nets)} ;")
    for net, wires in nets.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines += [f"      {'+ ROUTED' if at == 0 else 'NEW'} {wire}" for at, wire in enumerate(wires)]
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def layout_straps(net):
    low, high = STRAP_SPAN[net]
    return [f"M9 {um(STRAP_WIDTH)} + SHAPE STRIPE ( {um(FIRST_STRAP[net] + at * STRAP_PITCH)} {um(low)} ) "
            f"( {um(FIRST_STRAP[net] + at * STRAP_PITCH)} {um(high)} )" for at in range(STRAPS)]


def write_cases():
    cases = {
        "bump_sound.def": write_def("the outline and M9 straps of the routed layout", DIE,
                                    {net: layout_straps(net) for net in ("VDD", "VSS")}),
        "bad_bump.def": write_def("a die too small for the bump grid, and no VSS strap that runs north", SMALL_DIE, {
            "VDD": [f"M9 {um(STRAP_WIDTH)} + SHAPE STRIPE ( {um(20.0)} {um(2.0)} ) ( * {um(58.0)} )",
                    f"M9 {um(STRAP_WIDTH)} + SHAPE STRIPE ( {um(40.0)} {um(2.0)} ) ( {um(40.0)} {um(58.0)} )"],
            "VSS": [f"M8 {um(STRAP_WIDTH)} + SHAPE STRIPE ( {um(2.0)} {um(30.0)} ) ( {um(58.0)} * )",
                    f"M9 {um(STRAP_WIDTH)} + SHAPE STRIPE ( {um(2.0)} {um(30.0)} ) ( {um(58.0)} {um(30.0)} )"],
        }),
        "bad_bump_die.def": write_def("the routed layout's M9 straps without a die area", None,
                                      {net: layout_straps(net)[:2] for net in ("VDD", "VSS")}),
    }
    for name, text in cases.items():
        with open(os.path.join(HERE, name), "w") as output:
            output.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", help="folder with a folder of the check's report for each case")
    args = parser.parse_args()
    if not args.expect:
        write_cases()
        return
    reports = {case: open(os.path.join(args.expect, case, "report.txt")).read() for case in ("bad", "no_die", "sound")}
    written = [case for case in ("bad", "no_die") if os.path.exists(os.path.join(args.expect, case, "sources.toml"))]
    failures = {case: "".join(line + "\n" for line in text.splitlines() if line.startswith("FAIL"))
                for case, text in reports.items()}
    missed = [kind for kind, (case, words) in EXPECTED.items() if words not in failures[case]]
    wrong = [kind for kind, words in ALLOWED.items() if words in failures["bad"]]
    for kind in EXPECTED:
        print(("missed " if kind in missed else "caught ") + kind)
    for kind in ALLOWED:
        print(("flagged " if kind in wrong else "passed ") + kind)
    sound = SOUND in reports["sound"] and not failures["sound"] and reports["sound"].endswith("bump_worst: pass\n")
    print(("passed" if sound else "failed") + " the sound case with the layout's straps")
    for case in written:
        print(f"wrote feed points for the {case} case")
    sys.exit(1 if missed or wrong or written or not sound else 0)


if __name__ == "__main__":
    main()
