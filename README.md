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
The derivative of release 1.2 is drawn in runs/ufd_engine_dense_routed.png,
the 1 GHz speed grade of release 1.3, with no signal over the keep-out, in
runs/ufd_engine_fast_routed.png, its power recovery of release 1.4 in
runs/ufd_engine_lp_routed.png, and the spare-cell fabric of release 1.5 with
its 54 groups framed in runs/ufd_engine_spare_routed.png, and with the four
spares that the metal-only ECO takes in orange in
runs/ufd_engine_metal_routed.png.

**Release 1.7: two RTL mends, every level laid out again.** The index
appender now waits for the sealed windows before a row leaves its home class,
and a growth lane counts both of its candidate-place reservations in one cycle
(Verification of ufd_engine, section Release 1.7). Two new sections show each
fault on the RTL of release 1.6 in all four RTL sets and pass on the mended
RTL, `make room-proofs` proves the lane's room assertions and the appender's
wait, and the three patches carry both mends unchanged. Every level was laid
out again from its synthesis, with the pins of the released layout on every
level on the released outline. **Release 1.7 is signed off:** one `make
signoff` on a clean checkout of 78d317e gave SIGNOFF PASS with `--record` and
`--release` at all eight levels, and every own check passed (run record
*Release 1.7*).

The levels are those of release 1.5. `ufd_engine_spare` is the power recovery
with 54 groups of spare cells fixed before placement, every logic cell within
17.5 um of a group (Specification of ufd_engine, section Spare-cell fabric of
release 1.5). `ufd_engine_metal` drops idle beats of kind `4'hF` at the link
FIFO's write port, made with four spares and ten rerouted nets and no cell
added, removed, resized or moved, as sign-off's `[frozen]` check confirms
against the fabric's routed layout (Interface of ufd_engine, section Idle
beats; Integration of ufd_engine, section Release 1.5: the spare-cell fabric
and the idle beat). RTL freeze is at commit cb8d4d3, and the released outline
is fixed at 198.045 x 132.030 um (26,147.9 um2).

## Targets

The figures are from the release run of `make signoff` on a clean checkout of
78d317e with an empty home folder (run record *Release 1.7*). `ufd_engine` is
timed with the kit, the other levels with the kit update's Liberty and
extraction rules.

| target | limit | ufd_engine | ufd_engine_eco | ufd_engine_eco2 | ufd_engine_dense | ufd_engine_fast | ufd_engine_lp | ufd_engine_spare | ufd_engine_metal |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict, `--record` and `--release` | SIGNOFF PASS | PASS, 27 passed; PASS, 28 | PASS, 28; PASS, 29 | PASS, 28; PASS, 29 | PASS, 27; PASS, 28 | PASS, 27; PASS, 28 | PASS, 27; PASS, 28 | PASS, 27; PASS, 28 | PASS, 28; PASS, 29 |
| core clock setup, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 1.0 ns for the four 1 GHz levels | +183.4 ps | +170.4 ps | +170.4 ps | +218.5 ps | +76.6 ps at 1.0 ns | +49.5 ps at 1.0 ns | +92.6 ps at 1.0 ns | +92.6 ps at 1.0 ns |
| hold, FF and SS, both modes | no violation, FF at least 15 ps but for ufd_engine | +15.2 ps (FF), +47.3 ps (SS) | +16.6 ps (FF), +47.9 ps (SS) | +16.6 ps (FF), +48.0 ps (SS) | +15.4 ps (FF), +43.5 ps (SS) | +15.9 ps (FF), +43.2 ps (SS) | +17.0 ps (FF), +44.2 ps (SS) | +16.1 ps (FF), +43.8 ps (SS) | +16.1 ps (FF), +43.8 ps (SS) |
| shift mode, 100 MHz on both clocks | met | +1,071.5 ps setup | +1,069.4 ps setup | +1,069.4 ps setup | +1,068.1 ps setup | +810.4 ps setup | +835.6 ps setup | +828.9 ps setup | +828.9 ps setup |
| port budgets, syn 1.4 ns, clu 0.5 ns | met | met, port register skew 7.6 ps | met, 7.5 ps | met, 7.4 ps | met, 4.9 ps | met, 8.0 ps | met, 11.7 ps | met, 9.7 ps | met, 9.7 ps |
| window cycles, d = 31, W = 32, 0.1% noise | at most 12,800 | 2,157 | 2,157 | 2,157 | 2,157 | 2,142 | 2,142 | 2,142 | 2,142 |
| placed cells | about 50,000 | 50,078 (41,812 synthesized) | 50,078 (41,812 synthesized) | 50,151 (42,560 synthesized) | 50,714 (42,560 synthesized) | 50,770 (42,394 synthesized) | 51,047 (42,557 synthesized) | 52,378 (42,557 synthesized) | 52,378 (43,155 synthesized) |
| SLVT instances (kit readiness) | at most 28% | 0.05% of logic | 0.05% | 0.07% | 1.40% | 1.53% | 0.84% | 2.52% | 2.52% |
| banned cells of the kit update | none but in ufd_engine |  | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| standard cells changed or moved by the ECO | kit update: under 6%; error causes: under 1% of logic, under 6% with fill |  | 3 of 125,193 (0.00%), 0 of 50,078 logic | 442 of 125,193 (0.35%), 125 of 50,078 logic (0.25%), 0 moved |  |  |  |  | 0 changed, added or moved (`[frozen]`) |
| SRAMs and start cells at their places | all |  | 22 macros | 22 macros, no cell moved |  |  |  |  | the ECO's `[frozen]` check passed |
| clock tree of the start | no buffer added or moved |  |  | 18 new sinks, none gone |  |  |  |  | passed `[frozen]` |
| record streams against the released RTL | equal but WINDOW_END bits 5:2; ufd_engine_lp against ufd_engine_eco2 and ufd_engine_metal against ufd_engine_lp, equal; idle cases equal to their twins |  |  | 20 of 20 runs, 24,869 records | the function of ufd_engine_eco2 | the function of ufd_engine_eco2 | 20 of 20 runs, 24,869 records | the power recovery's RTL and netlist | 20 of 20 runs, 24,869 records; 5 of 5 idle cases equal to their twins |
| outline | 1.5:1; 54% starting utilization at the released levels; die at most 26,148 um2, 23,000 um2 for the derivative | 198.045 x 132.030 um, 26,147.9 um2 | the same | the same | 185.490 x 123.660 um, 22,937.7 um2 | 198.045 x 132.030 um | the same | the same | the same |
| pin sides and places | link west, clusters east, scan south; the released pin table on the released outline | from flow/pins.tcl | the same | the same | placed afresh, as required | the drop-in check: every pin at ufd_engine_eco2's place | the same | the same | the same |
| scan chains | every chain shifts | 8 of 8, no mismatch | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 |
| static IR drop | 3%; at most ufd_engine_eco2's for ufd_engine_fast | 2.25% VDD, 1.61% VSS | 2.25% VDD, 1.61% VSS | 2.25% VDD, 1.61% VSS | 2.92% VDD, 2.78% VSS at the worst bump offset | 2.15% VDD, 1.49% VSS | 1.43% VDD, 1.13% VSS | 1.42% VDD, 1.16% VSS | 1.42% VDD, 1.16% VSS |
| drop over the busy interval (sign-off with `[power]` from_ns, to_ns) | 2.25% VDD, 1.60% VSS |  |  |  |  |  | 1.65% VDD, 1.25% VSS | 1.62% VDD, 1.28% VSS | 1.62% VDD, 1.28% VSS |
| clock pin slew at TT, sign-off's figure | 60 ps | 28.2 ps | 28.9 ps | 32.6 ps | 20.6 ps | 22.2 ps | 22.5 ps | 22.8 ps | 22.8 ps |
| slew at every clock-tree pin, SS, TT and FF, both modes (clock report) | 60 ps | 59.1 ps (SS) | 59.4 ps (SS) | 59.4 ps (SS) | 47.4 ps (SS) | 58.3 ps (SS) | 49.5 ps (SS) | 59.5 ps (SS) | 59.5 ps (SS) |
| DRC, LVS, routing | clean | 0 beyond stock rules, 0 router markers | the same | the same | the same | the same | the same | the same | the same |
| coverage | 90% lines and branches; no line or branch lost against release 1.5 | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% |
| mutants, default draw | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| spare reach and spare flop clocks (fabric check) | 17.5 um RVT, 30 um LVT; every spare flop on core_clk through buffers alone |  |  |  |  |  |  | 97 of 97 items, 16.6 um RVT, 27.3 um LVT | 4 spares of group 3 taken |
| mean register clock arrival against ufd_engine_eco2, SS, TT and FF (drop-in check) | within 10 ps |  |  |  |  | passed, core_clk -4.3 / -4.1 / -3.6 ps | passed, -8.5 / -7.6 / -7.0 ps | passed, -3.2 / -3.7 / -3.9 ps | passed, the same |
| power in the workload, TT (sign-off) | 100 mW for the last three levels | 126.3 mW | 126.3 mW | 126.3 mW | 126.5 mW | 140.6 mW | 81.8 mW | 81.8 mW | 81.8 mW |

The drop takes each macro's Liberty power plus the 3 mW of the locked limits,
117.9 mW for the 22 macros, about 5.4 mW each, which is stricter than the
specification's 3 mW per macro, and 129.7 mW at the speed grade's 1 GHz. At the released levels it assumes the chip's
bump map of the integration notes (section Power and bump map); the
derivative's is taken at the worst offset of the chip's 50 um bump grid, where
three whole pads of each net fall on the block.

## What is signed off and what is open

Signed off: release 1.7. The release run of `make signoff` on a clean
checkout of 78d317e with an empty home folder (149 minutes, exit 0) gave
SIGNOFF PASS with `--record` and `--release` at `ufd_engine`,
`ufd_engine_eco`, `ufd_engine_eco2`, `ufd_engine_dense`, `ufd_engine_fast`,
`ufd_engine_lp`, `ufd_engine_spare` and `ufd_engine_metal`. Every own check
passed, the coverage comparison, the gating proof and count and the mutant
and room proofs included, each with its bad input, and so did `make handoff`
and `make handoff-timing` on that build. The eight routed DEFs are byte for
byte those of the runs of 093ac41 and, for `ufd_engine_eco2`, of its lane at
3c928f3 (run record *Release 1.7*). signoff/pending lists what is open.

Also open:

- Seed 5's draw of the released and error-cause RTL catches 25 of 30 mutants
  over all modules, under the bar of 26, after three attempts at better
  tests at release 1.6, and again on the mended RTL with the same five
  survivors: the arbiter's turn (order only), the root hint's stopped clock
  (seen only from a power-up hint id that a defect uses), the reopening of
  `syn_ready` 17 ns later after a core reset (46.3 ns, over the stated bound
  of 40.05 ns, which the testbench does not check), and two
  mutants proved to change no output on their units (run record *Mutant
  draws of release 1.6*). The two draws stand in signoff/pending under the
  project's own keys, which sign-off does not judge. Each set's pooled rate
  over the seven draws of release 1.6 (94.3% to 94.8%) is under the aim of
  96%; the other draws were not run on the mended RTL.
- Of the 43 places and changes that survived the draws of release 1.5, 11
  are caught by the new sections, 16 change cycles only, and 5 are proved to
  change no output on their units (three of them under a caller rule read
  from the RTL). 11 stay survivors without an answer: the extra index read
  of mutant 25, whose proof was undecided; the arbiter's reset value and the
  root hint's stopped clock (two places), which only a random power-up state
  shows; the dispatcher's wrap test, which reads two slots that are never
  written; tag 15 of the find pass, the reset hold term, the extract round and
  a find engine's free flag, whose proofs were not written or did not finish;
  the later reopening of `syn_ready` above, which breaks a stated bound that
  no run checks; and window 2,048, which takes 543,000 cycles (Verification
  of ufd_engine, section Release 1.6).

Notes carried over from earlier releases, with the figures of the release
run of 78d317e where it measured them:

- The fabric's hold at FF is +16.1 ps in sign-off's figure (16.08 ps, into
  a write-data pin of an index bank), 1.1 ps over its target, with the power
  recovery's routed hold aim of 19.5 ps; the ECO keeps it.
- The fabric's reach is 16.6 um from any logic cell to the nearest RVT spare
  of each type, against the plan's "about 15 um": a 22 um grid leaves
  15.6 um at the centre of a square, and a group moved out of a macro adds
  its own extent. The check holds it to 17.5 um, and the LVT copies of every
  other group to 30 um (27.3 um measured). The reach after the ECO, whose four
  spares all came from group 3, is not held to these limits.
- The locked cases errors and causes send `4'hF` as an unknown kind, which is
  the idle kind at `ufd_engine_metal`; in its copy they send `4'hB` and
  `4'hE`, with the expected records unchanged. Sign-off takes at most 12
  bench runs, so the idle cases run inside run causes_idle, in place of run
  causes (ECOs of ufd_engine, section Idle beats).
- The power recovery's FIFO write clocks stay ungated (P4 of the design
  review): no register predicts a write, and a gate's delay would move the
  link registers' arrival. They run in every link cycle, 1.7 mW of the
  81.8 mW.
- The power recovery's gates are sized against a bound of 45 ps on the
  placement estimate; on release 1.4's routed layout the slowest clock-tree pin is a
  tree buffer at 54.1 ps at SS, under the 60 ps limit, and the macro pins
  arrive within 243.5 to 277.9 ps at SS, about the registers' 264.5 ps mean.
- The formal front end does not read the RTL's own assertions of the gating
  rule (their `|->` form), so the proof states the rule at the gate's and
  the macro's pins instead. The gating proof and count run in CI and, since
  release 1.6, in `make signoff`.
- The power recovery's drop at the worst offset of the chip's bump grid,
  given as information, is 2.21% on VDD and 2.43% on VSS from whole pads
  (`make lp-ir-worst`), under the speed grade's 3.22% and 3.56%.
- On the layouts of the release run of 78d317e the global route ends with
  gcell edges one track over the capacity left after the reserve for
  detailed routing, all with free tracks, where the plan asks for none: 3 at
  the frozen design, 4 at the derivative, 1 at the speed grade and none at
  the power recovery and the fabric. The route repair ended each layout with
  no router marker. At the speed grade, M7 straps four times the released
  ones, for the drop at 1 GHz, take vertical tracks, and every trial with
  them left one to nine such cells, each time in another place. The one
  trial without any (trial 16) missed the clock arrival (run record *Speed
  grade of release 1.3*).
- At the derivative (run record *Derivative of release 1.2*),
  trial 9 and every grid that kept the routes clear missed the 3% drop at the
  worst bump offset, and every grid that met it left one to six.
- The derivative's drop at the worst bump offset, 2.92% on VDD and 2.78% on
  VSS, leaves the chip 0.08% and 0.22% of the supply for its own drop above
  the bumps within a 3% budget. At the worst offset `ufd_engine_eco2` drops
  3.39% and 3.78% from whole pads, so the current chip must keep the released
  bump offset: an array pitch of 200 x 200 um, or 200 x 150 um with VDD and
  VSS swapped in alternate rows (run record *Worst bump offset*).
- The derivative's hold at FF is +15.4 ps in sign-off's figure (15.40 ps),
  0.4 ps over its target.
- The speed grade's drop at the worst offset of the chip's bump grid, given
  as information, is 3.22% on VDD and 3.56% on VSS, under
  `ufd_engine_eco2`'s 3.39% and 3.78%; like eco2, it needs the released bump
  offset in the chip. At 1 GHz the block draws 140.3 mW, 11% more than
  `ufd_engine_eco2`, and the chip's own drop must be recomputed for it.
- The speed grade's and the power recovery's repair on the global routes
  sizes all cells together for slack and area, so part of their LVT (10.8%
  and 11.4% of logic) is on paths that met.
- `window_ctrl` sits west of the keep-out in the derivative, not east of it
  as the plan put it: held east, it overflowed the routes over the keep-out
  (run record *Derivative of release 1.2*, trial 10).
- The unit benches build with Verilator, not with the team's simulator.
- CI takes 23.8 minutes (1,429 s) alone on a clean clone of 5917334, with
  the function checks of the three RTL sets side by side, against an aim of
  20 and the plan's 30.
- The SRAM views are typical only, so every figure on SRAM paths, the macro
  power and the drop are estimates.
- The error-cause ECO's copied gates on the WINDOW_END select of
  cluster_out are small, and its repair mends only misses and slew within
  10% of the limit. At 3c928f3 the select is not among the five worst paths
  of the flow's report at SS, and the level's setup in sign-off equals the
  kit-update ECO's +170.4 ps.
- The kit update's ECO found only three banned fillers, since the frozen flow
  barred the banned logic cells from the start (run record *Kit-update ECO, ufd_engine_eco*).
- The error-cause ECO finds the changed logic by comparing functions over
  random values, with exact comparison of nearly constant inputs. What it
  finds equal is covered by the equivalence proof of the whole patched
  netlist, not by a proof of its own.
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
front end, the core and union_find), of the patched copy (`make
eco2-unit`) and of the idle-beat copy (`make metal-unit-front`) side by
side, runs the lock, design, bench, coverage and mutant checks of the
`signoff` command on the released RTL, the patched copy and the idle-beat copy,
takes the design, the derivative, the speed grade and the power recovery
through synthesis, floorplan, scan, power grid and placement, checks each
placement against its floorplan and scan targets and the derivative's regions
against its area budget, checks every level's crossing and reset bounds, runs every own check
on its bad input in tests/cases (the bound check and the drop-in check
included), proves the placed netlist equal to the RTL, proves the power
recovery's clock gating and counts its clocked cycles with their bad inputs,
lays the fabric out to placement and checks its reach and spare clocks with
their bad inputs, compares the idle cases with their twins on the idle-beat
RTL and sees release 1.4's RTL fail them, and runs `signoff --early` on the
placed DEF of the two released configurations, the derivative, the speed
grade, the power recovery and the fabric and on the synthesis of
`ufd_engine_eco2` and `ufd_engine_metal`. The function checks of the released,
the patched and the idle-beat RTL run side by side. CI's run of 5917334 on a
clean checkout took 23.8 minutes alone.

`make gds` builds the routed, merged GDS, `make eco` the kit-update ECO on it,
`make eco2` the error-cause ECO on that, `make dense` the derivative, `make
fast` the speed grade, `make lp` the power recovery, `make spare` the fabric
and `make metal` the metal-only ECO on it, and `make signoff` rebuilds the
eight levels, runs the `signoff` command on each with `--record`, runs the
project's own checks on each, the ECOs' measures, the stream comparisons, the
derivative's floorplan, region and bump checks, the floorplan and drop-in
checks of the 1 GHz levels with the speed grade's bound and pin table
checks, the fabric check, the idle
comparison and the busy-interval drops of the power recovery, the fabric and
the ECO, then `signoff run --release` on each level, in three lanes side by
side, compares the eight levels' coverage with release 1.5's, and runs the
gating proof and count, the mutant proofs and the room proofs with their bad
inputs (149 minutes in the release run of 78d317e). The sign-off command
holds an exclusive lock on runs/signoff.csv while it rewrites it, so lanes that
end together keep each other's rows. `make handoff` writes the views for the chip top (GDS,
LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC and the pin order) of
each level into `build/handoff/LEVEL/`, and checks the sensor keep-out in
every abstract. `make handoff-timing` compares the Liberty views with the
block's flat timing (Integration of ufd_engine, section Hand-off views).

`make released-hashes` compares the SHA-256 of the routed DEF and netlist of
the eight levels in `build/` with `runs/release_1_5_hashes.txt`, the hashes of
the release 1.5 build of 31a070e. It served the releases that changed no RTL
and holds at commit f608501; since release 1.7 changes every view, neither
`make signoff` nor CI runs it. `make coverage-compare` holds every level's
recorded sign-off run to the line and branch coverage of that build
(`runs/release_1_5_coverage.txt`). `make room-proofs` proves the growth
lane's room assertions on each lane and the index appender's wait, and `make
test-room-proofs` sees the units of release 1.6 fail both (Verification of
ufd_engine, section Release 1.7).

`make draws` runs sign-off's mutants check on the four RTL sets at the
default draw and seeds 1 to 6, four side by side (`DRAW_JOBS`), each in its
own folder under `build/draws/`, and `make draw-table` writes the table of
the 28 draws and their merged survivors. `make mutant-proofs` proves the
survivors that change no output on their unit (tests/mutants), and `make
test-mutant-proofs` sees a caught mutant fail the proof.

`make spare` runs the fabric stage (`flow/spare/6_fabric.tcl`) on the power
recovery's database after the grid, then the released stages under
`flow/spare/settings.tcl` into `build/spare/`, with the power recovery's
netlist. `make fabric-check` measures the fabric's reach and spare clocks, and
`make test-fabric-check` its two bad inputs. `make metal-source` applies
eco/ufd_engine_metal.patch to the copy of release 1.4 in `build/metal/src`,
`make metal` runs the ECO stage (`flow/eco_metal.tcl`) on the fabric's routed
database, `make metal-idle` and `make test-metal-idle` compare the idle cases
with their twins, `make metal-compare` compares every earlier case with the
power recovery's RTL, and `make spare-picture metal-picture` draw the
pictures with the spares marked.

`make lp` runs the released layout stages under `flow/fast/settings.tcl` and
`flow/lp/settings.tcl` and the speed grade's constraints into `build/lp/`,
from a synthesis at the 1.0 ns clock of the gated RTL (`make lp-source`
applies eco/ufd_engine_lp.patch to the copy of release 1.1 in `build/lp/src`).
`make gating-proof` proves for each bank group that no macro is accessed at a
gated clock edge, `make gating-count` counts each macro's clocked cycles in a
short run against the specification's rule (`make gating-count-workload` on
the workload), `make lp-compare` compares its record streams with
`ufd_engine_eco2`'s exactly, `make dropin-lp` checks it as a drop-in for
`ufd_engine_eco2`, `make lp-busy` signs off its power and drop over the
workload's longest busy interval against `ufd_engine_eco2`'s drop, `make
lp-power` splits its power, and `make lp-paths` reports the worst path of
each path class after each stage.

`make fast` runs the released layout stages under `flow/fast/settings.tcl` and
the constraints of `constraints/fast` into `build/fast/`, from a synthesis at
the 1.0 ns clock (`make fast-synth`). `make fast-paths` reports the worst path
of each path class after the scan stitch and after each repair. `make dropin`
compares it with `ufd_engine_eco2` (outline, keep-out, pins, pin order, metal
over the keep-out, clock arrival), `make fast-pin-table` checks its pin table
against `ufd_engine_eco2`'s layout, `make bound-check` holds every level's
crossing and reset bounds to its core period, and `make fast-ir-worst` gives
its drop at the worst offset of the chip's bump grid.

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
the note *Tools* in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the window-cycle estimate |
| `tests/` | generated test cases with their generator, unit testbenches, the clock-gating proof and count (`tests/gating/`) |
| `constraints/` | SDC for the func and shift modes, the speed grade's in `constraints/fast/` |
| `flow/` | layout stages and the ECO scripts in OpenROAD Tcl, the settings of the derivative (`flow/dense/`, with its macro script), the speed grade (`flow/fast/`), the power recovery (`flow/lp/`) and the fabric (`flow/spare/`, with its fabric stage) |
| `scripts/` | the project's own checks |
| `tools/` | the tool include, the synthesis script and the tools note |
| `signoff/` | sign-off configuration of the eight levels, the bump maps and the locked limits |
| `eco/` | the release 1.1 patch, the power recovery's patch on it, the idle beat's patch on that, and their note |
| `doc/` | specification, interface, design review, integration notes, test plan |
| `runs/` | run table, run records and report excerpts |
