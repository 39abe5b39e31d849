#!/usr/bin/env python3
import argparse
import os
import re
import sys

from bad_keepout import DIE, UNITS, ports

HERE = os.path.dirname(os.path.abspath(__file__))
FLOP = "SDFHx1_ASAP7_75t_R"
ROOT = "BUFx12f_ASAP7_75t_L"
LEAF = "BUFx4f_ASAP7_75t_L"
WEAK_LEAF = "HB1xp67_ASAP7_75t_R"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
WEAK_FLOPS = 48

# Each break in the case, and the words of the check's failure line that show it.
EXPECTED = {
    (corner, f"the weak leaf core_leaf_1 in {mode} at {corner}"):
        rf"^FAIL {mode} core_clk: {WEAK_FLOPS + 1} clock pins over 60 ps, worst core_leaf_1"
    for corner in CORNERS for mode in MODES
}

# Parts of the case the check must let pass.
SOUND = {
    "link_clk under the limit": r"^FAIL \w+ link_clk",
    "the strong leaf core_leaf_0 under the limit": r"^ +[\d.]+ ps core_leaf_0",
    "a slew at every pin": r"no slew at",
    "skew on both clocks": r"skew of \w+ in the timer's report",
}


def pin_height(port):
    step = [name for name, _ in ports()].index(port)
    return 3.0 + 0.216 * step


def write_case():
    um = lambda value: int(round(value * UNITS))
    components = []
    # core_path and link_path are one register path on each clock, so that the timer has a skew to report.
    nets = {"core_clk": ["( PIN core_clk )"], "core_trunk": [], "core_leaf_0": [], "core_leaf_1": [],
            "link_clk": ["( PIN link_clk )"], "link_leaf": [], "core_path": [], "link_path": []}

    def place(name, master, x, y, net_pins):
        components.append((name, master, x, y))
        for net, pin in net_pins:
            nets[net].append(f"( {name} {pin} )")

    # CORE TREE
    core_y = pin_height("core_clk")
    place("core_root", ROOT, 2.0, core_y, [("core_clk", "A"), ("core_trunk", "Y")])
    place("core_leaf_0", LEAF, 10.0, core_y + 10.8, [("core_trunk", "A"), ("core_leaf_0", "Y")])
    place("core_leaf_1", WEAK_LEAF, 10.0, core_y - 10.8, [("core_trunk", "A"), ("core_leaf_1", "Y")])
    for index in range(20):
        place(f"core_leaf_0_flop{index}", FLOP, 12.0 + 1.08 * (index % 10), core_y + 10.8 + 2.7 * (index // 10),
              [("core_leaf_0", "CLK")] + ([("core_path", "QN")] if index == 0 else []))
    # The weak leaf's flops run across the die, so its wire and pins load it far beyond its drive.
    for index in range(WEAK_FLOPS):
        place(f"core_leaf_1_flop{index}", FLOP, 12.0 + 3.5 * (index % 24), core_y - 10.8 - 2.7 * (index // 24),
              [("core_leaf_1", "CLK")] + ([("core_path", "D")] if index == 0 else []))

    # LINK TREE
    link_y = pin_height("link_clk")
    place("link_root", LEAF, 2.0, link_y, [("link_clk", "A"), ("link_leaf", "Y")])
    for index in range(8):
        path = {0: [("link_path", "QN")], 1: [("link_path", "D")]}.get(index, [])
        place(f"link_flop{index}", FLOP, 4.0 + 1.08 * index, link_y + 2.7, [("link_leaf", "CLK")] + path)

    lines = ["# Written by tests/cases/bad_clock_slew.py: a clock tree with one weak leaf for clock_report.tcl.",
             "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ufd_engine ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(DIE[0])} {um(DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) N ;")
    lines += ["END COMPONENTS"]
    pins = []
    for name, _ in ports():
        direction = "OUTPUT" if name.startswith(("syn_ready", "clu_valid", "clu_data", "scan_out")) else "INPUT"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                    f"        + LAYER M4 ( -12 -12 ) ( 12 12 )\n        + PLACED ( 0 {um(pin_height(name))} ) N ;")
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {' '.join(pins)} ;" for name, pins in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    with open(os.path.join(HERE, "bad_clock_slew.def"), "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", help="report of clock_report.tcl on this case")
    args = parser.parse_args()
    if not args.expect:
        write_case()
        return
    text = open(args.expect).read()
    parts = re.split(r"^layout .*, corner (\w+),", text, flags=re.M)
    sections = dict(zip(parts[1::2], parts[2::2]))
    missed = [kind for (corner, kind), words in EXPECTED.items()
              if not re.search(words, sections.get(corner, ""), re.M)]
    failed = [kind for kind, words in SOUND.items() if re.search(words, text, re.M)]
    for _, kind in EXPECTED:
        print(("missed " if kind in missed else "caught ") + kind)
    for kind in SOUND:
        print(("failed " if kind in failed else "passed ") + kind)
    sys.exit(1 if missed or failed else 0)


if __name__ == "__main__":
    main()
