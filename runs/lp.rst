Power recovery of release 1.4
=============================

``ufd_engine_lp`` is the speed grade with the clock of each SRAM and the read
clock of each FIFO register file gated by the registers that hold the macro's
accesses (eco/ufd_engine_lp.patch). It is synthesized at 1 GHz on the kit
update's views and laid out in ``ufd_engine_eco2``'s outline with the speed
grade's macro places, pin table, clock port buffer and keep-out obstructions.
Every trial ran on 5 threads and took about four minutes from synthesis to the
routed database. Each idea was judged at global route and on the clock
report, and the trials that answered a question about the clock were routed.
The trials' settings were not committed one by one; the final layout is commit
d3e3bac, and its sign-off figures are those of the release run on that commit
(run record *Release 1.4*).

Power before and after
----------------------

Sign-off's instance power in the workload (``make lp-power``), split into the
macros' clock pins, the rest of the macros and the logic. The macros' Liberty
puts their internal power on the clock pins alone, and the limits add 3 mW to
each of the 22 macros.

.. list-table:: Sign-off's instance power at TT (mW)
   :header-rows: 1

   * - part
     - ``ufd_engine_fast`` (release 1.3 build)
     - ``ufd_engine_lp``, workload
     - ``ufd_engine_lp``, busy interval
   * - macro clock pins
     - 60.87
     - 2.71
     - 10.57
   * - macro leakage and data pins
     - 2.85
     - 2.84
     - 2.89
   * - the limits' 3 mW a macro
     - 66.00
     - 66.00
     - 66.00
   * - flip-flops
     - 5.96
     - 5.98
     - 7.00
   * - clock gates and clock buffers
     - 4.01
     - 3.77
     - 4.32
   * - other logic
     - 0.61
     - 0.54
     - 1.40
   * - total (sign-off's ``power_mw``)
     - 140.31
     - 81.84
     - 92.20

The gates take 58.2 mW of the 60.9 mW that the macros' clock pins drew. What
remains there is the two FIFO write clocks, which run in every link cycle
(0.84 mW each at 312.5 MHz), and the clocked cycles below. The logic and clock
tree draw about as much as the speed grade's: the gates, their buffers and the
814 hold buffers of the routed repair add little. The 66 mW that the limits
add to the macros is now four fifths of the total.

Each macro's clocked share of the workload's 182,793 core cycles, from the
count of its clock pin's edges (``make gating-count-workload``, on the RTL of
commit d3e3bac):

.. list-table::
   :header-rows: 1

   * - banks
     - accesses per bank
     - clocked cycles per bank
     - clocked share
   * - index banks (8)
     - 2,850 to 3,278
     - equal to the accesses
     - 1.56 to 1.79%
   * - directory banks (4)
     - 5,500 to 5,584
     - equal to the accesses
     - 3.01 to 3.05%
   * - root-table banks (8)
     - 1,885 to 2,435
     - equal to the accesses
     - 1.03 to 1.33%
   * - FIFO read clocks (2)
     - 1,726 reads
     - 3,277
     - 1.79%
   * - FIFO write clocks (2)
     - every link cycle
     - 57,118 link cycles
     - ungated

The specification's budget assumed the core banks clocked in about 13% of
the cycles; the workload clocks them in 1 to 3%.

Drop
----

At the released bump map, sign-off gives 1.44% on VDD and 1.06% on VSS
over the whole workload. Over the workload's longest window, window 0, from
its seal at 32,097.5 ns to its WINDOW_END at 34,244.5 ns (2,147 cycles; ``make
lp-busy``), the block draws 92.20 mW and drops 1.65% on VDD and 1.14%
on VSS, within ``ufd_engine_eco2``'s 2.25% and 1.60% (P3). The released grid
serves: no strap was added.

First placement
---------------

The first placement of the final settings, after the scan stitch and before
any repair, with scan flops, clock gates, 5% OCV and the uncertainties in and
ideal clocks, had these worst paths at SS (``make lp-paths``, commit d3e3bac).
The column after the tree is before the tree's repair, with the tree built
and the gated macro clocks hung.

.. list-table:: Worst setup slack at SS by path class (ps)
   :header-rows: 1

   * - class
     - first placement
     - after placement's repair
     - after the tree
     - after the tree's repair
     - after the repair on the global routes
   * - SRAM read to its return register
     - +38.5
     - +123.2
     - +91.8
     - +66.8
     - +84.1
   * - find loop, second cycle (engine to root table)
     - +55.0
     - +178.0
     - +134.7
     - +128.1
     - +79.4
   * - root-table writes and other inputs
     - -9.8
     - +178.0
     - +127.3
     - +128.1
     - +79.4
   * - bank arbitration into the engines
     - +89.6
     - +173.2
     - +144.2
     - +117.8
     - +108.9
   * - lane pipeline (query, distance test)
     - +19.1
     - +108.2
     - +82.9
     - +65.9
     - +78.3
   * - lane requests into index and directory
     - +290.9
     - +595.5
     - +552.9
     - +552.9
     - +522.4
   * - index and directory control
     - +7.4
     - +101.7
     - -156.9
     - +45.8
     - +81.0
   * - dispatcher and window control
     - +97.7
     - +170.4
     - +154.3
     - +75.4
     - +117.9
   * - ``clu_*`` outputs / ``clu_ready``
     - +174.5 / +164.4
     - +195.2 / +202.2
     - +166.9 / +159.7
     - +127.9 / +95.3
     - +121.8 / +73.4

Two paths failed before repair: the union writer's registered slot steering
the address of root-table bank 7 (-9.8 ps), and a directory request register
into the scan output ``scan_out[7]`` (-38.4 ps), which no class covers.
Placement's repair closed both. The SRAM read class is +91.8 ps once the tree
stands with the gated macro clocks hung, and +66.8 ps after the tree's
repair, against the speed grade's +62.0 ps there: the gates did not cost the
SRAM read class its margin (P2). After the tree, an index bank's request
gate, one of the released RTL's clock gates, read -156.9 ps at its enable
from ``find_pass`` through the lane crossbar; the class stood at +45.8 ps
after the tree's repair. No path into an enable of the new gates was the
worst of its class at any stage.

The enables need no path of their own: each index and directory bank's enable
is its ``bank_ce`` register, each root-table bank's is an OR of its request
registers, and each FIFO read clock's is ``beat_valid`` and a compare of two
pointer registers.

Clock
-----

Each gated macro clock hangs on the leaf's branch one to three levels up, with
its gate where the released buffer stood and the macro's BUFx16f beside the
pin. At the placement estimate the taps brought the macro pins within -14 to
+14 ps of their leaves' registers at SS, with edges of 26 to 42 ps at the
buffers and pins.
The clock report of the final layout (own check, SS):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival min / mean / max (ps)
   * - registers (``core_clk``)
     - 10,483
     - 243.5 / 264.5 / 283.3
   * - macro clock pins (``core_clk``)
     - 22
     - 243.5 / 263.6 / 277.9

Every clock-tree pin stays within 60 ps at SS, TT and FF in both modes; the
slowest is 54.1 ps at SS at the input of a tree buffer
(clkbuf_5_9__f_core_clk), 44.4 ps at TT and 41.5 ps at FF. Sixteen gates are
ICGx2, four ICGx3 and one each ICGx4 and ICGx5, the last six at root-table
banks 0 to 5 of the north row, whose leaves stand 19 to 36 um from their
banks. The mean register arrival of ``core_clk`` is 245.0, 183.3 and
148.8 ps at SS, TT and FF on the flow's extraction, +0.5, +3.6 and +5.5 ps
from ``ufd_engine_eco2``'s, and ``link_clk``'s within 0.2 ps (``make
dropin-lp``).

Trials
------

Overflow counts the routing cells over the capacity left after the reserve
for detailed routing, after the repair at global route. Setup is the flow's
figure at SS at global route unless marked.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - setup (ps)
     - what it showed
   * - 1
     - the speed grade's places, pins, port buffer and keep-out
       obstructions; the released M7 grid; each gate at the nearest leaf,
       ICGx1, tapped by arrival
     - 4, at the pin edges of root tables 1 and 2
     - +91.2
     - 81.6 mW in the workload and 1.45% / 1.11% of drop (sign-off power
       and ir only), so the released grid was kept
   * - A
     - trial 1 with the placer's routability aim at 90%
     - 1
     - +53.7
     -
   * - B
     - trial 1 with a fifth of M2 to M7 held back instead of a quarter
     - 3
     - +52.8
     -
   * - C
     - trial 1 with a placement density of 0.58 instead of 0.62
     - 1
     - +54.7
     -
   * - D
     - A and C
     - 0
     - +71.4
     -
   * - E
     - C with the aim at 85%
     - 0
     - +89.3
     - sign-off passed all but the record (commit c232fb4): 81.9 mW,
       92.3 mW and 1.65% / 1.15% over the busy interval; but hold at FF of
       +14.7 ps and a clock report over 60 ps at 12 pins, worst 127.3 ps at
       the buffer behind root-table bank 4's ICGx1, 36 um from its leaf
   * - F
     - D with M6 held back by 5%
     - 0
     - +61.5
     -
   * - G
     - E with the gate and the buffer beside the pin
     - 0
     - +59.4 (routed)
     - the tree net to a far gate reached 59.0 ps at SS
   * - H
     - G, a tap taken only within 50 ps at the gate, buffer and pin
     - not routed
     -
     - the same taps as G; stopped at the clock stage
   * - I
     - G, a tap taken only within 45 ps at the gate, buffer and pin
     - 0
     - +48.4 (routed)
     - far banks tapped low: macro pins 47 ps after the mean at SS
   * - J
     - the gate at the leaf, sized ICGx1 to ICGx5 for 45 ps at the gate,
       buffer and pin
     - 1
     - +72.6 (routed)
     - worst clock pin 52.8 ps, but the bound counted the tree net's own
       edge at the gate and left two banks unfit at every tap above the
       leaf: macro pins 43 ps after the mean
   * - K
     - the gate and the buffer at the leaf
     - not routed
     -
     - the buffer's 36 um wire to the pin gave 69 ps at SS on the estimate
   * - L
     - J with the bound at the buffer and the pin only; routed hold aim
       21 ps
     - 0
     - +81.9 (routed), +92.7 (sign-off)
     - worst clock pin 54.1 ps, a tree buffer; macros within 35 ps at SS;
       hold at FF +18.5 ps in sign-off with 1,465 hold buffers
   * - M
     - L with the routed hold aim at 19.5 ps (commit d3e3bac)
     - 0
     - +81.9 (routed)
     - hold at FF +16.6 ps in sign-off with 814 hold buffers

What the trials showed:

- The overflow of the first layout sat where the speed grade's had, at the
  pin edges of the north row. The steering logic of the root-table banks
  packs the channels between them, and over the macros only M6 carries the
  shared buses across. A lower density and a tighter routability aim
  together spread it; neither alone did.
- The 36 um between a north-row bank and its nearest leaf must be driven by
  something strong. An ICGx1 at the leaf gave 127 ps, and the tree's own net
  to a gate beside the pin gave 59 ps. A sized gate at the leaf driving the
  macro's buffer beside the pin keeps every edge under 55 ps and the macro
  arrivals close to the registers'.
- A bound on the slew must leave out the edge of the tree's own net at the
  tap, which the gate does not change.
- Sign-off read hold at FF about 2.5 ps lower than the flow's extraction on
  a scan input port, so the routed repair aims at 19.5 ps.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off (release run of d3e3bac)
   * - setup at SS, ``core_clk`` at 1.0 ns
     - +81.9 ps
     - +92.7 ps
   * - hold at FF / SS
     - +19.3 / +47.2 ps
     - +16.6 / +44.9 ps
   * - shift setup at SS
     -
     - +805.4 ps
   * - mean register arrival, ``core_clk``, SS / TT / FF
     - 245.0 / 183.3 / 148.8 ps (eco2 244.5 / 179.7 / 143.3)
     - 246.6 / 184.7 / 150.2 ps
   * - global route after repair
     - no overflow
     -
   * - detailed routing
     - 0 violations
     - DRC and LVS clean, 0 router markers
   * - power, workload / busy interval, TT
     -
     - 81.84 / 92.20 mW
   * - drop at the released bump map, workload / busy interval
     -
     - 1.44% / 1.65% VDD, 1.06% / 1.14% VSS
   * - placed cells, cell area
     - 50,789, 7,184.9 um2
     - 50,789 placed (42,166 synthesized), 7,184.9 um2

The last repair is the scripted ECO on the routed database
(``flow/15_route_repair.tcl``). It added 814 hold buffers for the routed hold
aim of 19.5 ps at FF, routed incrementally with no violation, and left setup
at SS at +81.9 ps on the flow's extraction.

Vt mix
------

.. list-table:: Logic instances by threshold (routed DEFs; fill, decap and taps apart)
   :header-rows: 1

   * - level
     - LVT
     - RVT
     - SLVT
   * - ``ufd_engine_eco2`` (1.25 ns)
     - 1,618 (3.3%)
     - 47,633 (96.7%)
     - 10 (0.02%)
   * - ``ufd_engine_fast`` (1.0 ns)
     - 5,541 (10.8%)
     - 44,550 (87.2%)
     - 979 (1.9%)
   * - ``ufd_engine_lp`` (1.0 ns)
     - 5,789 (11.4%)
     - 43,887 (86.4%)
     - 1,113 (2.2%)

As at the speed grade, synthesis at 1 GHz took LVT and SLVT for the critical
cones, and the repair on the global routes sizes all cells together, so part
of the LVT is on paths that met.

DRC markers of the stock classes
--------------------------------

Sign-off's DRC judges no marker of the rules that stock blocks break too, and
counts them. By rule, in the sampled windows of each run:

.. list-table:: Stock-class markers by rule (sign-off's DRC, 56 of 280 windows)
   :header-rows: 1

   * - rule
     - ``ufd_engine_eco2`` (release 1.3 run)
     - ``ufd_engine_fast`` (release 1.3 run)
     - ``ufd_engine_lp`` (release 1.4 run)
   * - V7.M8.AUX.2
     - 35,800
     - 106,791
     - 36,937
   * - V6.M7.AUX.2
     - 9,605
     - 25,050
     - 10,319
   * - V4.M5.AUX.2
     - 9,924
     - 10,008
     - 10,263
   * - V5.M6.AUX.2
     - 6,804
     - 6,676
     - 6,065
   * - M1.S.2
     - 3,781
     - 3,472
     - 3,139
   * - LIG.S.4-5
     - 3,591
     - 3,270
     - 2,913
   * - V2.M3.AUX.2
     - 2,989
     - 2,991
     - 2,847
   * - M4.S.5
     - 1,412
     - 1,210
     - 1,048
   * - LIG.LISD.S.7
     - 378
     - 402
     - 376
   * - M5.S.5
     - 273
     - 220
     - 164
   * - V0.S.1
     - 116
     - 121
     - 122
   * - M4.S.3, M4.S.4, V1.S.4
     - 14, 8, 1
     - 25, 15, 0
     - 12, 4, 0
   * - total
     - 74,696
     - 160,251
     - 74,209

The speed grade's count doubled over ``ufd_engine_eco2``'s in the via rules
between M6, M7 and M8 (V6.M7.AUX.2 and V7.M8.AUX.2): its four-fold M7 straps
put four times the vias under the M8 mesh. ``ufd_engine_lp`` has the released
M7 straps, and its counts return to ``ufd_engine_eco2``'s.

What failed or went unchecked
-----------------------------

- The first layout's clock report failed at 12 pins, worst 127.3 ps, and the
  first full sign-off read hold at FF of +14.7 ps. Both are mended above.
- Trial J's bound on the slew counted the tree's own edge and overflowed one
  routing cell; trial K was stopped at the clock stage.
- The drop at the worst offset of the chip's bump grid was not run for this
  level.
- The SRAM views are typical only, so the macro power, the drop and every
  figure on SRAM paths are estimates, as at every level.
- The FIFO write clocks stay ungated (P4): 1.7 mW in every cycle.
