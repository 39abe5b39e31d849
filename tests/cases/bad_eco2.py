#!/usr/bin/env python3
import argparse
import os
import sys

from bad_keepout import DIE, UNITS

HERE = os.path.dirname(os.path.abspath(__file__))
SITE = 0.054
ROW = 0.27
LOGIC = 1100
FILL = 60
TAPS = 40

# Each break in the functional ECO case, by measure, and the words of the report that show it.
EXPECTED = {
    "moves": {
        "a cell moved by one site": "FAIL logic cell_3 (INVx2_ASAP7_75t_R) at",
        "a turned cell": "FAIL logic cell_4 (INVx2_ASAP7_75t_R) at (9.32, 5.0) FS",
        "a resized cell off its origin": "FAIL logic cell_6 (INVx3_ASAP7_75t_R) at",
        "a moved fill cell": "FAIL fill fill_8 (DECAPx2_ASAP7_75t_R) at",
        "a moved tap": "FAIL tap tap_0 (TAPCELL_ASAP7_75t_R) at",
        "a moved clock buffer": "FAIL logic clkbuf_leaf_1 (BUFx4_ASAP7_75t_R) at",
        "a turned clock gate": "FAIL logic u_gate.u_cell (ICGx1_ASAP7_75t_R) at",
        "a moved macro": "FAIL macro ram_moved (fakeram7_256x32) at",
        "a turned macro": "FAIL macro ram_turned (fakeram7_256x32) at (90.0, 80.0) FN",
        "a removed macro": "FAIL macro ram_gone (fakeram7_256x32) is missing",
        "a new macro": "FAIL macro ram_new (fakeregfile_64x64) is new",
        "a macro of another master": "FAIL macro ram_swapped is fakeram7_256x34, started as fakeram7_256x32",
        "the count by kind": "moved 9: logic 5, fill 1, tap 1, macro 2",
    },
    "budget": {
        "logic changes at exactly 1%": "FAIL logic cells, without fill and taps: 11 changed of 1100, 1.00%, "
                                       "limit under 1% (added 4, removed 2, resized 5)",
        "all changes at exactly 6%": "FAIL all standard cells, with fill and taps: 72 changed of 1200, 6.00%, "
                                     "limit under 6% (added 24, removed 42, resized 6)",
    },
    "clock": {
        "a clock buffer added on the tree": "FAIL clock-tree cell clkbuf_eco_0 (BUFx4_ASAP7_75t_R) is new on the tree",
        "a moved clock buffer": "FAIL clock-tree cell clkbuf_leaf_1 at",
        "a resized clock buffer": "FAIL clock-tree cell clkbuf_leaf_2 is BUFx8_ASAP7_75t_R, "
                                  "started as BUFx4_ASAP7_75t_R",
        "a removed clock buffer": "FAIL clock-tree cell clkbuf_leaf_3 (BUFx4_ASAP7_75t_R) is removed",
        "a clock buffer taken off the tree": "FAIL clock-tree cell clkbuf_leaf_4 (BUFx4_ASAP7_75t_R) "
                                             "is no longer on the tree",
        "a turned clock gate": "FAIL clock-tree cell u_gate.u_cell at",
        "the counts": "clock-tree cells from core_clk, link_clk: start 11, eco 10",
        "the new flop as a sink": "sinks on the tree: start 43, eco 38, new 1, gone 6",
    },
    "banned": {
        "a new banned inverter": "FAIL banned instance eco_banned_0 INVxp33_ASAP7_75t_SL",
        "a flop resized to a banned one": "FAIL banned instance cell_0 SDFHx1_ASAP7_75t_SL",
        "a new banned filler": "FAIL banned instance eco_fill_0 FILLERxp5_ASAP7_75t_SL",
        "the count by kind": "banned instances 3: logic 2, fill and decap 1, taps 0",
    },
}

# Parts of the case that the measures must let pass.
ALLOWED = {
    "moves": {
        "a resized cell at its origin": "cell_2 ",
        "a removed cell": "cell_5 ",
        "a resized clock buffer at its origin": "clkbuf_leaf_2 ",
        "a new cell": "eco_added_0 ",
    },
    "clock": {
        "a new flop on a leaf net": "eco_flop_0",
        "a new buffer on a data net": "eco_added_0",
        "the flops under the removed buffer": "cell_",
    },
    "banned": {
        "an SLVT inverter above the smallest drive": "cell_7 ",
        "the two-site SLVT filler": "fill_2 ",
    },
}


# CLOCK TREE
# core_clk drives a root buffer, two branch buffers, five leaf buffers and a clock gate with a buffer
# of its own, link_clk drives one buffer. Each leaf net clocks a group of flops.
TREE = [("clkbuf_0_core_clk", "BUFx12f_ASAP7_75t_R", "core_clk", "clknet_0_core_clk"),
        ("clkbuf_1_0", "BUFx12f_ASAP7_75t_R", "clknet_0_core_clk", "clknet_1_0"),
        ("clkbuf_1_1", "BUFx12f_ASAP7_75t_R", "clknet_0_core_clk", "clknet_1_1")]
TREE += [(f"clkbuf_leaf_{index}", "BUFx4_ASAP7_75t_R", f"clknet_1_{index % 2}", f"clknet_leaf_{index}")
         for index in range(5)]
TREE += [("clkbuf_0_link_clk", "BUFx12f_ASAP7_75t_R", "link_clk", "clknet_0_link_clk")]
GATE = ("u_gate.u_cell", "ICGx1_ASAP7_75t_R", "clknet_1_1", "gated_clk")
GATED_BUFFER = ("clkbuf_0_gated_clk", "BUFx4_ASAP7_75t_R", "gated_clk", "clknet_0_gated_clk")
LEAF_NETS = [f"clknet_leaf_{index}" for index in range(5)] + ["clknet_0_gated_clk", "clknet_0_link_clk"]
FLOPS_PER_LEAF = 6


def place(index, x0=5.0, y0=5.0):
    return x0 + SITE * 20 * (index % 100), y0 + ROW * 2 * (index // 100)


def start():
    tree = [entry[:2] for entry in TREE + [GATE, GATED_BUFFER]]
    flops = [(f"cell_{index}", "SDFHx1_ASAP7_75t_R") for index in range(10, 10 + FLOPS_PER_LEAF * len(LEAF_NETS))]
    logic = [("cell_0", "SDFHx1_ASAP7_75t_R")] + [(f"cell_{index}", "INVx2_ASAP7_75t_R") for index in range(1, 10)]
    logic += flops + [(f"cell_{index}", "NAND2xp5_ASAP7_75t_R")
                      for index in range(len(logic) + len(flops), LOGIC - len(tree))] + tree
    fill = [(f"fill_{index}", "FILLER_ASAP7_75t_R" if index % 2 else "DECAPx2_ASAP7_75t_R") for index in range(FILL)]
    taps = [(f"tap_{index}", "TAPCELL_ASAP7_75t_R") for index in range(TAPS)]
    cells = {}
    for index, (name, master) in enumerate(logic + fill + taps):
        cells[name] = [master, *place(index), "N"]
    macros = {name: ["fakeram7_256x32", 40.0 + 25.0 * index, 80.0, "N"]
              for index, name in enumerate(("ram_keep", "ram_moved", "ram_turned", "ram_gone", "ram_swapped"))}
    nets = {}
    for name, _, source, output in TREE + [GATE, GATED_BUFFER]:
        pin_in, pin_out = ("CLK", "GCLK") if name == GATE[0] else ("A", "Y")
        if source in ("core_clk", "link_clk"):
            nets.setdefault(source, [("PIN", source)])
        nets.setdefault(source, []).append((name, pin_in))
        nets.setdefault(output, []).append((name, pin_out))
    for leaf, net in enumerate(LEAF_NETS):
        nets[net] += [(name, "CLK") for name, _ in flops[leaf * FLOPS_PER_LEAF:(leaf + 1) * FLOPS_PER_LEAF]]
    nets["clknet_0_link_clk"].append(("cell_0", "CLK"))
    nets["data_0"] = [("cell_1", "Y"), ("cell_7", "A")]
    nets["data_1"] = [("cell_8", "Y"), ("cell_9", "A")]
    return cells, macros, nets


def eco():
    cells, macros, nets = start()

    # moves
    cells["cell_3"][1] += SITE
    cells["cell_4"][3] = "FS"
    cells["cell_6"][0] = "INVx3_ASAP7_75t_R"
    cells["cell_6"][1] += SITE
    cells["fill_8"][1] += 2 * SITE
    cells["tap_0"][2] += ROW
    cells["cell_2"][0] = "INVx4_ASAP7_75t_R"

    # clock tree
    cells["clkbuf_leaf_1"][1] += SITE
    cells["clkbuf_leaf_2"][0] = "BUFx8_ASAP7_75t_R"
    cells["u_gate.u_cell"][3] = "FS"
    del cells["clkbuf_leaf_3"]
    orphans = [connection for connection in nets.pop("clknet_leaf_3") if connection[0] != "clkbuf_leaf_3"]
    nets["clknet_1_1"] = [connection for connection in nets["clknet_1_1"] if connection[0] != "clkbuf_leaf_3"]
    nets["clknet_1_1"] += orphans
    cells["clkbuf_eco_0"] = ["BUFx4_ASAP7_75t_R", 60.0, 42.0, "N"]
    moved_flops = nets["clknet_leaf_0"][3:]
    nets["clknet_leaf_0"] = nets["clknet_leaf_0"][:3] + [("clkbuf_eco_0", "A")]
    nets["eco_clknet_0"] = [("clkbuf_eco_0", "Y")] + moved_flops
    # clkbuf_leaf_4 is driven from a data net, so it leaves the tree with its six flops
    nets["clknet_1_0"] = [connection for connection in nets["clknet_1_0"] if connection[0] != "clkbuf_leaf_4"]
    nets["data_1"].append(("clkbuf_leaf_4", "A"))
    cells["eco_flop_0"] = ["SDFHx1_ASAP7_75t_R", 61.08, 42.0, "N"]
    nets["clknet_leaf_1"].append(("eco_flop_0", "CLK"))

    # budget: 11 logic changes of 1100, 72 of all 1200 standard cells
    del cells["cell_5"]
    cells["eco_added_0"] = ["BUFx2_ASAP7_75t_R", 62.16, 42.0, "N"]
    nets["data_0"] = [("cell_1", "Y"), ("eco_added_0", "A")]
    nets["data_2"] = [("eco_added_0", "Y"), ("cell_7", "A")]

    # banned
    cells["eco_banned_0"] = ["INVxp33_ASAP7_75t_SL", 63.24, 42.0, "N"]
    cells["cell_0"][0] = "SDFHx1_ASAP7_75t_SL"
    cells["cell_7"][0] = "INVx2_ASAP7_75t_SL"
    cells["fill_2"][0] = "FILLER_ASAP7_75t_SL"
    cells["eco_fill_0"] = ["FILLERxp5_ASAP7_75t_SL", 64.32, 42.0, "N"]
    for index in range(10, 50):
        del cells[f"fill_{index}"]
    for index in range(1, 20):
        cells[f"eco_fill_{index}"] = ["FILLER_ASAP7_75t_R", 64.32 + 0.108 * index, 42.27, "N"]

    # macros
    macros["ram_moved"][1] += 1.08
    macros["ram_turned"][3] = "FN"
    macros["ram_swapped"][0] = "fakeram7_256x34"
    del macros["ram_gone"]
    macros["ram_new"] = ["fakeregfile_64x64", 40.0, 110.0, "N"]
    return cells, macros, nets


def write_def(path, title, cells, macros, nets):
    um = lambda value: int(round(value * UNITS))
    components = [f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orientation} ;"
                  for name, (master, x, y, orientation) in cells.items()]
    components += [f"    - {name} {master} + FIXED ( {um(x)} {um(y)} ) {orientation} ;"
                   for name, (master, x, y, orientation) in macros.items()]
    net_lines = [f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
                 + (" + USE CLOCK ;" if net.startswith("clknet") or net.endswith("_clk") else " + USE SIGNAL ;")
                 for net, connections in nets.items()]
    lines = [f"# Written by tests/cases/bad_eco2.py: {title}",
             "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ufd_engine ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(DIE[0])} {um(DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS",
             f"NETS {len(net_lines)} ;"] + net_lines + ["END NETS", "END DESIGN"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", help="folder with the reports of eco_measures.py on this case")
    args = parser.parse_args()
    if not args.expect:
        write_def(os.path.join(HERE, "bad_eco2_start.def"), "the start side of the functional ECO case.", *start())
        write_def(os.path.join(HERE, "bad_eco2.def"), "a functional ECO that breaks every measure of its level.",
                  *eco())
        return
    failed = False
    for measure, expected in EXPECTED.items():
        text = open(os.path.join(args.expect, f"eco_{measure}.txt")).read()
        failures = "".join(line for line in text.splitlines(keepends=True) if line.startswith("FAIL"))
        for kind, words in expected.items():
            found = words in text
            failed |= not found
            print(("caught " if found else "missed ") + f"{measure}: {kind}")
        for kind, words in ALLOWED.get(measure, {}).items():
            flagged = words in failures
            failed |= flagged
            print(("flagged " if flagged else "passed ") + f"{measure}: {kind}")
        last = text.splitlines()[-1] if text.strip() else ""
        if not last.startswith(f"eco {measure}: FAIL"):
            failed = True
            print(f"missed {measure}: the verdict line reads '{last}'")
    text = open(os.path.join(args.expect, "eco_clock_no_nets.txt")).read()
    found = "FAIL no NETS section in" in text and text.rstrip().endswith("eco clock: FAIL (1)")
    failed |= not found
    print(("caught " if found else "missed ") + "clock: a layout without nets")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
