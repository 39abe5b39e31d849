# ufd_engine

`ufd_engine` is the union-find clustering engine of one logical patch of a
surface-code decoder. It takes syndrome rounds of a rotated surface code of
distance up to 31 on a 128-bit link at 312.5 MHz, finds the defects of each
round, clusters the defects of a 32-round window by half-edge union-find, and
streams the committed clusters as 64-bit records at 800 MHz. It is one flat
ASAP7 block with 22 SRAM macros: eight spatial-index banks, four row-directory
banks, eight root-table banks and two link FIFO register files.

![routed layout](runs/ufd_engine_routed.png)

The picture is the routed design: root table along the north edge, index and
directory banks along the south edge on both sides of the sensor keep-out,
FIFO register files at the west edge, link pins west and record pins east.
The derivative of release 1.2 is drawn in runs/ufd_engine_dense_routed.png.

**Release 1.2: four levels signed off.** One `make signoff` on a clean
checkout of commit 17062e2 rebuilt the frozen design to GDS, the kit-update
ECO on it, the error-cause ECO on that, and the new derivative
`ufd_engine_dense`, and gave SIGNOFF PASS for all four, with the project's own
checks passing on each. The three released levels rebuilt with the SHA-256 of
release 1.1, and `signoff run --release` passed on them. Commit d7c6ebb then
swapped 151 one-site SLVT fillers of the derivative, a cell that the kit
update bans, and the derivative passed `make signoff-dense` and `signoff run
--release` on a clean checkout of that commit, where the released levels
again rebuilt with the same hashes (runs/release_1_2.rst). `ufd_engine_dense` is the function of release 1.1 on a
185.490 x 123.660 um die (22,937.7 um2, 12% less), laid out afresh for the
next chip, and its drop is signed off at the worst offset of the chip's bump
grid (Specification of ufd_engine, section Derivative of release 1.2). The
current chip keeps taking `ufd_engine_eco2` (Integration of ufd_engine,
section Release 1.2: the derivative). RTL freeze is at commit cb8d4d3, and the
released outline is fixed at 198.045 x 132.030 um (26,147.9 um2).

## Targets

All figures are from the release runs on clean checkouts (runs/release_1_2.rst).
`make signoff` on commit 17062e2 ran `signoff run --record` on the four
configurations and every own check, and `signoff run --release` passed on the
three released ones. The derivative's figures are from `make signoff-dense` and
`signoff run --release` on commit d7c6ebb, which swaps the derivative's banned
one-site SLVT fillers and leaves everything else of 17062e2 as it is; the
released levels rebuilt there with the same hashes. `ufd_engine` is timed with
the kit, the other levels with the kit update's Liberty and extraction rules.
The released levels' figures equal those of release 1.1.

| target | limit | ufd_engine | ufd_engine_eco | ufd_engine_eco2 | ufd_engine_dense |
|---|---|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +196.7 ps | +190.0 ps | +135.4 ps | +197.1 ps |
| hold, FF and SS, both modes | no violation, FF at least 15 ps but for ufd_engine | +16.1 ps (FF), +43.7 ps (SS) | +16.9 ps (FF), +44.3 ps (SS) | +16.7 ps (FF), +44.3 ps (SS) | +15.0 ps (FF), +37.9 ps (SS) |
| shift mode, 100 MHz on both clocks | met | +1,067 ps setup | +1,065 ps setup | +1,065 ps setup | +1,056 ps setup |
| port budgets, syn 1.4 ns, clu 0.5 ns | met | met, port register skew 8.2 ps | met, 8.8 ps | met, 8.8 ps | met, 5.1 ps |
| window cycles, d = 31, W = 32, 0.1% noise | at most 12,800 | 2,156 | 2,156 | 2,156 | 2,156 |
| placed cells | about 50,000 | 49,188 (41,398 synthesized) | 49,188 | 49,261 (41,630 synthesized) | 50,540 (41,630 synthesized) |
| SLVT instances | at most 28% | 0.02% | 0.02% | 0.02% | 0.78% |
| banned cells of the kit update | none but in ufd_engine | 3 one-site fillers, no logic | 0 | 0 | 0 (151 one-site SLVT fillers swapped for RVT ones) |
| standard cells changed or moved by the ECO | kit update: under 6%; error causes: under 1% of logic, under 6% with fill | | 3 of 124,146 (0.00%), 0 of 49,188 logic | 445 of 124,146 (0.36%), 125 of 49,188 logic (0.25%), 0 moved | |
| SRAMs and start cells at their places | all | | 22 macros | 22 macros, every start cell | |
| clock tree of the start | no buffer added or moved | | | 821 tree cells kept, 18 new sinks | |
| record streams against the released RTL | equal but WINDOW_END bits 5:2 | | | 14 of 14 runs, 11,775 records | the function of ufd_engine_eco2 |
| outline | 1.5:1; 54% starting utilization at the released levels; die at most 26,148 um2, 23,000 um2 for the derivative | 198.045 x 132.030 um, 26,147.9 um2, 54.0% | the same | the same | 185.490 x 123.660 um, 22,937.7 um2, 61.6% |
| keep-out 20 x 30 um at 55% W, 40% H | no cells, no routing below M5 | none | none | none | none |
| pin sides | link west, clusters east, scan south | as required | as required | as required | as required |
| scan chains | every chain shifts | 8 of 8, no mismatch | 8 of 8, no mismatch | 8 of 8, no mismatch, chain 6 at 1,507 flops | 8 of 8, no mismatch |
| static IR drop | 3% | 2.24% VDD, 1.60% VSS | 2.25% VDD, 1.60% VSS | 2.25% VDD, 1.60% VSS | 2.92% VDD, 2.78% VSS at the worst bump offset |
| clock pin slew at TT, sign-off's figure | 60 ps | 26.6 ps | 27.2 ps | 29.5 ps | 23.9 ps |
| slew at every clock-tree pin, SS, TT and FF, both modes (clock report) | 60 ps | 58.9 ps (SS, root buffer input) | 58.9 ps | 58.9 ps | 49.7 ps (SS, a lane clock gate) |
| global route before detailed routing | no overflow | 1 cell one track over the reserve | the start's | the start's | 3 cells one track over the reserve |
| DRC, LVS, routing | clean | 0 beyond stock rules, LVS clean, 0 router markers | the same | the same | 0 beyond stock rules, LVS clean, 0 router markers |
| coverage | 90% lines and branches | 99.6%, 99.0% | 99.6%, 99.0% | 99.6%, 99.0% | 99.6%, 99.0% |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |

The drop takes each macro's Liberty power plus the 3 mW of the locked limits,
117.9 mW for the 22 macros, about 5.4 mW each, which is stricter than the
specification's 3 mW per macro. At the released levels it assumes the chip's
bump map of the integration notes (section Power and bump map); the
derivative's is taken at the worst offset of the chip's 50 um bump grid, where
three whole pads of each net fall on the block.

## What is signed off and what is open

Signed off: the four databases, at their locked limits, which are equal for
the four levels but for the derivative's die goal. One `make signoff` on a
clean checkout of 17062e2 passed at all four; the derivative was signed off
again on d7c6ebb after its banned fillers were swapped. Open or estimated:

- The derivative's global route ends with 3 routing cells one track over the
  capacity left after the reserve for detailed routing, all with free tracks,
  at macro pin edges. The plan asks for none before detailed routing. Trial
  9 and every grid that kept the routes clear missed the 3% drop at the worst
  bump offset, and every grid that met it left one to six such cells.
  Detailed routing finished each of them with no violation (runs/dense.rst).
  The released layout's global route, rebuilt unchanged, also ends with one
  such cell.
- The derivative's drop at the worst bump offset, 2.92% on VDD and 2.78% on
  VSS, leaves the chip 0.08% and 0.22% of the supply for its own drop above
  the bumps within a 3% budget. At the worst offset `ufd_engine_eco2` drops
  3.39% and 3.78% from whole pads, so the current chip must keep the released
  bump offset: an array pitch of 200 x 200 um, or 200 x 150 um with VDD and
  VSS swapped in alternate rows (runs/bump_offsets.rst).
- The derivative's hold at FF is +15.0 ps in sign-off's figure (15.04 ps),
  0.04 ps over its target; the flow's own extraction reads +18.0 ps.
- `window_ctrl` sits west of the keep-out in the derivative, not east of it
  as the plan put it: held east, it overflowed the routes over the keep-out
  (runs/dense.rst, trial 10).
- The unit benches build with Verilator, not with the team's simulator.
- CI takes about 22 minutes, most of it in the unit benches and the function
  checks of the two RTL sets.

- The SRAM views are typical only, so every figure on SRAM paths, the macro
  power and the drop are estimates.
- The error-cause ECO costs 55 ps of setup at SS on the WINDOW_END select of
  cluster_out, whose copied gates are small. The path meets timing with
  135 ps to spare, so the repair, which only mends misses, left it.
- The kit update's ECO found only three banned fillers, since the frozen flow
  barred the banned logic cells from the start (runs/eco.rst).
- The error-cause ECO finds the changed logic by comparing functions over
  random values, with exact comparison of nearly constant inputs. What it
  finds equal is covered by the equivalence proof of the whole patched
  netlist, not by a proof of its own.
- Three mutants (95, 107, 111) survive at the released levels with measured
  cycle differences that no stated rate bounds. The patched RTL's draw holds
  two of them (95, and 107 as 108), and 111 is not in it. Mutants 25 and 99
  are not observable at the ports at any level (Verification of ufd_engine,
  sections Mutation analysis and Release 1.1).
- 5 of 32,679 compare points of the RTL check (spatial index
  `held_count`) rest on 20,000 random cycles, not on proof.
- The sensor in the keep-out has no pins or supply route of its own through
  the block. Its wiring is to be agreed with the chip top.
- The locked `cells = 100000` is a ceiling at twice the planned 50,000 cells,
  not a misstatement of the requirements' "about 50,000 placed cells". The
  block places 49,188 cells (49,261 with the error causes, 50,540 in the
  derivative) against that estimate. The locked limits set no port budget for clocks, resets, scan or
  shift mode, and the project's configuration adds one for every port.

## Build and test

The test command, which CI runs, is

    make test

It runs the reference model's tests, checks the generated test cases against
their generator, runs the unit benches of the released RTL (`make unit`: the
front end, the core and union_find) and of the patched copy (`make
eco2-unit`) side by side, runs the lock, design, bench, coverage and mutant
checks of the `signoff` command on the released RTL and on the patched copy,
takes the design and the derivative through synthesis, floorplan, scan, power
grid and placement, checks each placement against its floorplan and scan
targets and the derivative's regions against its area budget, runs every own
check on its bad input in tests/cases, proves the placed netlist equal to the
RTL and runs `signoff --early` on the placed DEF of the two released
configurations and of the derivative and on the patched synthesis of
`ufd_engine_eco2`. CI's run of ae2cc67 on a clean checkout took 21 minutes.

`make gds` builds the routed, merged GDS, `make eco` the kit-update ECO on it,
`make eco2` the error-cause ECO on that, `make dense` the derivative, and
`make signoff` rebuilds the four levels, runs the `signoff` command on each
with `--record`, runs the project's own checks on each, the ECOs' measures,
the stream comparison and the derivative's floorplan, region and bump checks,
and compares the released views with the hashes of release 1.1 (73 minutes
in the release run of 17062e2). `make handoff` writes the views for the chip top (GDS,
LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC and the pin order) of
each level into `build/handoff/LEVEL/`, and checks the sensor keep-out in
every abstract. `make handoff-timing` compares the Liberty views with the
block's flat timing (Integration of ufd_engine, section Hand-off views).

`make released-hashes` compares the SHA-256 of the routed DEF and netlist of
the three released levels in `build/` with `runs/release_1_1_hashes.txt`, the
hashes of the release 1.1 build of 6d194fe. It builds nothing and is not part
of CI, which does not route.

`make dense` runs the released layout stages under `flow/dense/settings.tcl`,
with the derivative's own macro script, into `build/dense/`. `make
dense-bumps` scans the chip's bump grid over every offset to the routed
derivative and fails unless `signoff/ufd_engine_dense_bumps.toml` holds the
worst offset's feed points. `make check-floorplan-dense` and `make
dense-regions` check its floorplan and its area budget, and `make own-checks
LEVEL=ufd_engine_dense` runs the own checks on it.

`make kit-update` reads the installed kit and writes the kit update's views
into `build/kit_update/`: the banned cells, the raised RC settings and
extraction rules, and the Liberty files with the banned cells marked.
Synthesis and the layout stages make it first, since they read its list of
banned cells. `make eco-measures` checks the ECO database
`build/eco/ufd_engine_eco.def` against the signed-off layout, and
`make own-checks LEVEL=ufd_engine_eco` runs the own checks on it with the
update's views (Specification of ufd_engine, section Kit update readiness).

`make eco2-source` applies the release 1.1 patch (eco/ufd_engine_eco2.patch)
to a copy of the sources in `build/eco2/src`, which only `ufd_engine_eco2`
reads. `make eco2` synthesizes the copy, checks the register names, copies the
changed logic into the database of `ufd_engine_eco`, proves it equal to the
patched RTL, and places and routes the new cells. `make eco2-measures`,
`make eco2-compare` and `make own-checks LEVEL=ufd_engine_eco2` check it
(Specification of ufd_engine, section Functional ECO of release 1.1).

The project needs the machine's `signoff` command for sign-off, OpenROAD and
KLayout for the open-tool steps, Python 3 and Tcl. The synthesis, layout,
simulation and equivalence tools and the steps each one runs are listed in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the window-cycle estimate |
| `tests/` | generated test cases with their generator, unit testbenches |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout stages and the ECO scripts in OpenROAD Tcl, the derivative's settings and macro script in `flow/dense/` |
| `scripts/` | the project's own checks |
| `tools/` | the tool include, the synthesis script and the tools note |
| `signoff/` | sign-off configuration of the four levels, the bump maps and the locked limits |
| `eco/` | the release 1.1 patch and the note on both ECOs |
| `doc/` | specification, interface, design review, integration notes, test plan |
| `runs/` | run table, run records and report excerpts |
