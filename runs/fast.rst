Speed grade of release 1.3
==========================

``ufd_engine_fast`` is the function of ``ufd_engine_eco2`` at a 1.0 ns core
clock, synthesized afresh at that clock on the kit update's views and laid out
in ``ufd_engine_eco2``'s outline, with its pins, its metal over the keep-out
and its clock arrival. Every trial ran on 5 threads and took about two minutes
from synthesis to the routed database. Each idea was judged at placement and at
global route, and the trials that answered a question about the drop or the
clock were routed. The trials' settings were not committed one by one; the
final layout is commit d1f7153.

First placement
---------------

The first placement that reached the release, after the scan stitch and
before any repair, with scan flops, clock gates, 5% OCV and the uncertainties
in and ideal clocks, had these worst paths at SS (``make fast-paths``, commit
d1f7153). The same report after each repair gives the repairs' effect by path
class.

.. list-table:: Worst setup slack at SS by path class (ps)
   :header-rows: 1

   * - class
     - first placement
     - after placement's repair
     - after the tree's repair
     - after the repair on the global routes
   * - SRAM read to its return register
     - +93.3
     - +104.3
     - +62.0
     - +84.1
   * - find loop, second cycle (engine to root table)
     - +147.3
     - +194.6
     - +86.2
     - +85.6
   * - other root-table inputs (bank ``eng_last`` to address)
     - +52.9
     - +194.6
     - +86.2
     - +85.6
   * - bank arbitration into the engines
     - -83.1
     - +180.3
     - +63.3
     - +119.7
   * - lane pipeline (query, distance test)
     - +70.9
     - +83.1
     - +55.0
     - +78.3
   * - lane requests into index and directory
     - +498.7
     - +518.2
     - +483.4
     - +434.8
   * - index and directory control
     - +24.9
     - +109.3
     - +53.1
     - +57.6
   * - dispatcher and window control
     - -61.3
     - +180.4
     - +87.8
     - +85.0
   * - ``clu_*`` outputs / ``clu_ready``
     - +190.9 / +177.0
     - +207.9 / +188.0
     - +143.9 / +74.1
     - +124.4 / +94.1
   * - link FIFO and ``syn_*``
     - +380.7
     - +320.1
     - +224.5
     - +174.9
   * - all ``core_clk`` paths
     - -83.1
     - +83.1
     - +49.9
     - +57.6

Two classes failed before repair. Root-table bank 5's ``eng_last`` register
fans out through the arbitration to all eight engines' ``req_target``
(1,015 ps of arrival), and ``window_ctrl``'s ``round_g`` counter loops back
on itself through 949 ps of logic. Placement's repair closed both by sizing
and threshold (the bank-to-engine path to +180 ps) without moving a macro.
Once the tree stands, the skew between registers and the macros' clock pins
takes 30 to 130 ps from each class (the ideal clocks of the placement stages
have none), and the repair on the global routes gives some of it back. No class needed a retiming patch on
the RTL, and the four lanes stay.

Before the keep-out's obstructions reached the placer (commit 6f540b1), the
first placement started worse: -155.6 ps from engine 1 to engine 4 through the
arbitration, -118.1 ps from the directory's ``flight_slot`` to its
``fifo_count``, and -114.1 ps on the find loop's second cycle. Placement's
repair closed those too.

Trials
------

Overflow counts the routing cells whose use exceeds the capacity left after
the reserve for detailed routing, after the repair at global route. Until
commit d1f7153 the flow's count read a report that repeated the first
route's markers when the repaired route stored none, so a trial whose count
the route's own message contradicts is given with the message's figure.
Setup is the flow's figure at SS at global route, the drop is sign-off's at
the released bump map, and the arrival is the flow's mean ``core_clk``
register arrival at SS on the routed layout.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - setup (ps)
     - drop VDD / VSS
     - arrival (ps)
   * - 1
     - released floorplan, pins and grid; signals kept off the keep-out from
       M5 to M7 at global routing
     - 13, at the keep-out's corners
     - +61.5
     - 2.55% / 1.77%
     - 241.6
   * - 2
     - rows cut 1.08 um away from the keep-out
     - 2, at its north-west corner
     - +92.3
     -
     -
   * - 3
     - rows cut 2.16 um away
     - 1, at the north row's south edge
     - +63.0
     -
     -
   * - 4
     - trial 3 with a fifth of M2 to M7 held back instead of a quarter
     - 2
     - +55.5
     -
     -
   * - 5
     - trial 3 with the placer's routability aim at 90%
     - 0 (the report repeated the first route's 2)
     - +66.6
     -
     -
   * - 6
     - trial 5 with three times the released M7 straps in the core and twice
       over the macros, none over the keep-out
     - 4
     - +55.9 (routed)
     - 2.20% / 1.62%
     - 229.5
   * - 7
     - trial 6 without the denser macro straps
     - 2
     - +65.9 (routed)
     - 2.34% / 1.72%
     - 234.0
   * - 8
     - four times in the core, twice over the macros; pins from eco2's
       table; the arrival aim
     - 4
     - +55.5 (routed)
     - 2.11% / 1.48%
     - 269.7
   * - 9
     - trial 6 with 0.64 um macro straps
     - 10
     -
     -
     -
   * - 10
     - trial 6 with no M7 strap within 6 um of the keep-out
     - 9, at the keep-out's south-west corner
     - +66.1
     -
     -
   * - 11
     - trial 10 with a fifth held back
     - 4
     - +44.4
     -
     -
   * - 12, 13
     - trials 10 and 11 with rows cut 4.32 um away
     - 8 and 9, at the pin edge of root table 1
     - +42.9, +61.2
     -
     -
   * - 14
     - trial 8 with the tree's inner slew aimed at 40 ps (commit 6f540b1)
     - 8
     - +65.0 (routed)
     -
     - 240.7
   * - 15
     - the keep-out's obstructions from the power stage on, 90% aim
     - 3
     - +52.0
     -
     -
   * - 16
     - trial 15 at the placer's own aim
     - 0
     - +61.1
     -
     - 282.2
   * - 17
     - trial 16 with the tree chosen by arrival from inner slews of 30 and
       40 ps (commit d1f7153)
     - 3
     - +63.4 (routed)
     - see below
     - 246.3
   * - 18
     - trial 17 with a fifth held back
     - 1, at root table 1's pin edge
     - +59.7
     -
     -

What the trials showed:

- The 278 nets that crossed the keep-out from M5 to M7 at ``ufd_engine_eco2``
  go round it, and their detours crowd its corners. Cutting the rows 2.16 um
  away gave them room. The lasting fix was to put the keep-out's signal
  obstructions in at the power stage, so that the placer's routing estimates
  see them (trial 16).
- The drop follows M7 over the macros as much as in the core: three times in
  the core alone left 1.72% on VSS, and the denser macro straps took it to
  1.62%. Four times in the core met both figures.
- Every M7 strap takes vertical tracks, and the denser grid brought the
  overflow back: one to four routing cells, each time in another place (the
  keep-out's south-west corner, the pin edge of root table 1, the south row's
  foot), one track over, with free tracks, and each routed clean.
- The tree's arrival moved with every floorplan change, from 230 to 283 ps
  at SS, because the tree came out six, seven or eight levels deep. An aim
  that only adds buffers cannot bring it down, so the clock stage now builds
  the tree at two inner slews and keeps the earlier.
- Clustering 30 or 40 sinks a leaf (253 to 255 ps) did not bring the
  arrival down as far as the inner slew did (243 ps at 40 ps).

Routed layout
-------------

The final layout (commit 3d8b050, the layout of d1f7153 with its banned
fillers swapped) gives, from the flow's own extraction and from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup at SS, ``core_clk`` at 1.0 ns
     - +63.4 ps
     - +83.0 ps
   * - hold at FF / SS
     - +18.1 / +32.3 ps
     - +16.1 / +38.0 ps
   * - shift setup at SS
     -
     - +834.5 ps
   * - mean register arrival, ``core_clk``, SS / TT / FF
     - 246.3 / 184.6 / 150.2 ps (eco2 244.5 / 179.7 / 143.3)
     - 247.0 / 185.4 / 151.0 ps (eco2 246.4 / 181.2 / 144.6)
   * - mean register arrival, ``link_clk``, SS / TT / FF
     - 62.5 / 46.2 / 37.5 ps (eco2 63.0 / 46.4 / 37.5)
     - 62.4 / 46.1 / 37.4 ps (eco2 62.5 / 46.0 / 37.2)
   * - global route after repair
     - 3 routing cells one track over the reserve, free tracks
     -
   * - detailed routing
     - 0 violations
     - DRC and LVS clean, 0 router markers
   * - drop at the released bump map
     -
     - 2.14% VDD, 1.54% VSS
   * - power in the workload, TT
     -
     - 140.3 mW
   * - placed cells, cell area
     - 51,070, 7,191.5 um2
     - 51,070 placed, 7,191.5 um2

The last repair is the scripted ECO on the routed database
(``flow/15_route_repair.tcl``). On extracted wires it found 356 ends under the
routed hold aim of 18 ps at FF, the worst a scan hop at +12.1 ps (from
``cluster_out``'s ``pending_record`` into the scan input of an engine's
``root`` register), and added 378 hold buffers, routed incrementally with no
violation. Setup at SS stayed at +63.4 ps, and hold at FF rose to +18.1 ps on
the flow's extraction and +16.1 ps in sign-off's. No setup path needed it.

Vt mix and power against ufd_engine_eco2
----------------------------------------

.. list-table:: Logic instances by threshold (routed DEFs; fill, decap and taps apart)
   :header-rows: 1

   * - level
     - LVT
     - RVT
     - SLVT
     - leakage at TT (sign-off)
     - power in the workload
   * - ``ufd_engine_eco2`` (1.25 ns)
     - 1,618 (3.3%)
     - 47,633 (96.7%)
     - 10 (0.02%)
     - 2.84 mW
     - 126.2 mW
   * - ``ufd_engine_fast`` (1.0 ns)
     - 5,541 (10.8%)
     - 44,550 (87.2%)
     - 979 (1.9%)
     - 2.86 mW
     - 140.3 mW

Synthesis at 1 GHz took LVT and SLVT cells for its critical cones, and the
repairs added more by slack. Sign-off's leakage at TT rises by 0.01 mW; it was
not split between the cells and the macros. Logic and clock tree take
10.6 mW of the workload's power, within the specification's 25 mW. The rise
is mostly the macros': 129.7 mW at 1 GHz against 117.9 mW at 800 MHz.

Drop
----

At the released bump map the drop is 2.14% on VDD and 1.54% on VSS, under
``ufd_engine_eco2``'s 2.25% and 1.60% (S1). At the worst offset of the chip's
50 um bump grid, (40.5, 24.5) um with three whole pads of each net (``make
fast-ir-worst``), it is 3.22% on VDD and 3.56% on VSS, against 3.39% and 3.78%
for ``ufd_engine_eco2``. Like eco2's, that figure is information for the chip,
which keeps the released offset; the configuration of that run fails at 3%,
as eco2's does.

Build
-----

A stage's outputs are now one grouped target. After ``touch
build/fast/route_repair/route_repair.odb``, ``make fast-gds`` ran the final
stage, which wrote the database, DEF, netlist and SPEF at 00:07:54, and then
the GDS merge, whose GDS is from 00:08:07. Before, the DEF had no recipe of
its own, and an incremental build could keep a GDS older than its DEF.

What failed or went unchecked
-----------------------------

- Every trial after the denser M7 straps left one to nine routing cells one
  track over the reserve after the repair at global route, and the final
  layout leaves three, where the plan asks for none. Trial 16 had none, and
  its tree missed the arrival by 38 ps. Each layout routed without a
  violation.
- The first layout placed its pins afresh, and the drop-in check found 75 of
  218 signal pins off ``ufd_engine_eco2``'s places. The pin table fixed it.
- The flow's overflow count read a report that repeated the first route's
  markers until commit d1f7153. The released levels' count of one cell in
  earlier records was such a repeat: their repaired route stores no marker.
- The first layout's kit readiness check found 283 one-site SLVT fillers,
  which the kit update bans; the final stage now swaps them.
- The find loop's second cycle never bound at 1 GHz: synthesis for the
  shorter clock left it with +147 ps at the first placement, and the wall of
  paths moved to the arbitration from the root-table banks into the engines.
- The repair on the global routes sizes all cells together for slack and
  area, so part of the LVT is on paths that met.
- Sign-off's DRC reports 160,251 markers of the stock classes against 74,696
  at ``ufd_engine_eco2``, none beyond them; the denser M7 grid accounts for
  the difference, and it was not broken down further.
