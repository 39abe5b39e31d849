Derivative of release 1.2
=========================

``ufd_engine_dense`` is the function of ``ufd_engine_eco2`` on a die of at most
23,000 um2, laid out afresh from the patched synthesis on the kit update's
views. The die is 185.490 x 123.660 um (22,937.7 um2) in every trial. Each
floorplan was judged at placement and at global route, and only layouts with no
overflow or with a question that routing answers were routed. Every trial ran
on 5 threads and takes about two minutes from the floorplan to the routed
database. The trials' settings were not committed one by one. Trial 9 is commit
f6af59e, trials 11 to 13 are 289233d, and the final layout is 17062e2.

Floorplan trials
----------------

Overflow counts the routing cells whose use exceeds the capacity left after
the reserve for detailed routing, after the repair at global route. Setup is
the flow's figure at SS at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - setup (ps)
     - where it overflowed
   * - 1
     - north row of four facing pairs with 7 um channels, centred; south row
       7 and 5 with 6.91 um channels; a quarter of M2 to M7 held back
     - 2
     - +134.5
     - beside the keep-out's west edge (91.2, 53.0) and under the north row
       (88.4, 76.4)
   * - 2
     - rows cut 1.08 um away from the keep-out
     - 3
     - +143.2
     - the root tables' pin edges (100.3, 85.5), (100.3, 92.3), (83.8, 112.3)
   * - 3
     - 8 um channels in both rows
     - 1
     - +85.3
     - the south margin at directory 2's pin edge; the south row now ends
       1 um from the west edge, which closes it to link pins below the FIFOs
   * - 4
     - south channels held to 7 um, north at 8
     - 2
     - +149.1
     - (110, 79): the channel of root banks 4 and 5 drains onto the strip
       above the keep-out
   * - 5
     - a fifth of M2 to M7 held back
     - 1
     - +147.7
     - the same place
   * - 6
     - the north row moved so that two banks' backs stand over the keep-out
     - 3
     - +139.6
     - the north margin above a channel (67.3, 122)
   * - 7
     - north row with a single bank facing each corner and three facing pairs
     - 1
     - +157.1
     - (66.7, 71.3); the script put a channel over the keep-out by mistake
   * - 8
     - the same with two backs over the keep-out's centre
     - 2
     - +154.2
     - the keep-out's east edge (111.7, 44.5) and (110.0, 84.4)
   * - 9
     - the placer aims at 90% of routing capacity instead of 100%
     - 0
     - +155.8
     - none
   * - 10
     - ``window_ctrl``'s registers held east of the keep-out by a region
     - 43
     - +145.0
     - x 90 to 110 um, y 60 to 120 um, over the keep-out and the north row's
       middle; the region was taken out again

The first trial's placement, by region (``scripts/region_density.py``):

.. code-block:: text

   region                            area_um2  free_um2 cells_um2  density
   band west of the keep-out           2907.2    2732.8    1776.6    65.0%
   strip above the keep-out             298.6     275.8     177.9    64.5%
   band east of the keep-out           2517.5    2426.1    1490.8    61.4%
   corner west of the north row        1359.3    1286.4     712.9    55.4%
   corner east of the north row        1693.8    1647.0     913.7    55.5%
   pocket by the FIFOs                  149.6     139.9      57.8    41.3%
   gap under the keep-out              1327.2    1038.3     596.2    57.4%
   ends of the south row                565.2     474.0     209.1    44.1%
   channels                            2650.4    1826.0     966.2    52.9%
   whole core                         21614.4   11846.3    6901.2    58.3%

Its congestion at global route was two cells one track over the reserve,
beside the keep-out's west edge and under the north row, with free tracks in
both. Global route's own summary put the routes at 28% of capacity overall and
named the tightest spot over the keep-out on M6, at 120% of what detailed
routing can fill: below M5 the keep-out is closed, and M6 alone carries wires
east and west across it. That stayed the tightest spot in every later trial,
between 119% and 120%.

Trial 9 routed with no router violation, +168.2 ps of setup at SS and +18.0 ps
of hold at FF on the flow's extraction, and passed every sign-off check but
its record (build/signoff/dense_trial9): +186.9 ps setup, +16.6 ps hold at FF,
126.2 mW.

Clock tree
----------

The clock report, which reads every pin of the tree at SS, TT and FF in both
modes, failed trial 9 at SS:

.. code-block:: text

   func   core_clk   11837     7      77.4 rise  clkbuf_leaf_4__11317_/A
   FAIL func core_clk: 7 clock pins over 60 ps, worst clkbuf_leaf_4__11317_/A at 77.4 ps

The clock gate of spatial index request 7 (ICGx6p67DC) drove six large leaf
buffers spread along the south row. With the tree's inner slew aimed at 50 ps
(trial 12) those pins fell below the limit, and the root buffer's input became
the worst at 60.9 ps: it stands 70 um from the ``core_clk`` pin, and the
constraints assume a BUFx4 at the port. A BUFx12f just inside the pin (trial
13) brought the worst pin to 50.6 ps at SS, 44.7 ps at TT and 43.3 ps at FF.

Drop at the worst bump offset
-----------------------------

``scripts/bump_worst.py`` scanned the offset of the chip's bump grid over a
whole period (x 0 to 100 um, y 0 to 50 um, 0.5 um steps) on the routed
layout:

.. code-block:: text

   whole pads VDD / VSS   offsets   share   farthest VDD / VSS (um)
            3 / 3             10248   51.2%    122.3 / 122.3
            4 / 5               976    4.9%     87.6 / 76.6
            4 / 4              6552   32.8%     96.6 / 96.6
            5 / 4               976    4.9%     76.6 / 87.6
            6 / 6              1248    6.2%     71.2 / 71.2
   worst offset (27.5, 16.0) um, 2 offsets alike
   chosen offset (27.5, 16.0) um: whole pads VDD 3, VSS 3; farthest from VDD 122.3 um at (185.5, 123.7)

Fed from the whole pads only (45 points on VDD, 30 on VSS, since at this offset
each VSS pad covers two straps of its net), the released grid dropped 3.42% on
VDD and 3.23% on VSS (trial 9, build/signoff/dense_ir_t9). The drop was about
1% right under a pad and grew to 3% and more at the north row's east end, the
FIFOs and the south-east banks. Grids were tried on routed layouts, each with
its own worst-offset feed points, and sign-off's drop check ran alone on each:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - overflow
   * - released, M6 straps off the keep-out
     - 3.41%
     - 3.35%
     - 1
   * - M7 straps 1.088 um, in the core (pitch 5.4 um) and over the macros
       (pitch 4.32 um)
     - 2.90%
     - 2.71%
     - 3
   * - M7 1.088 um over the macros only
     - 3.19%
     - 3.19%
     - 8
   * - M8 and M9 mesh of 1.4 um at 4.8 um pitch, which puts three straps of a
       net under every pad
     - 3.85%
     - 3.08%
     - 1
   * - both of the two above
     - 3.39%
     - 2.69%
     - 6
   * - M7 1.088 um over the macros only, and macro M6 straps at half
       density (pitch 4.32 um)
     - 3.38%
     - 3.29%
     - 0
   * - M7 1.088 um in the core and over the macros, macro M6 at half density
     - 3.13%
     - 2.78%
     - 0
   * - the same with M8 and M9 of 1.99 um at 5.98 um pitch
     - 3.10%
     - 2.48%
     - 0
   * - M7 1.632 um, macro M6 at half density
     - 2.87%
     - 2.77%
     - 3

Only more M7 brought the drop under 3%. Vertical current runs in M9 and M7, and
horizontal current in M8 alone, so the finer mesh with narrower straps spread
it worse. Feeding also from the pads that overhang the die by 0.34 um at the
top edge gave 1.69% and 1.86%; the level is signed off from whole pads only,
since at other offsets of the same class those pads lie wholly off the block.

The 1.088 um M7 straps then failed sign-off's DRC (build/signoff/dense_final,
on commit c6f95d7):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 922 s
           fail rule/M7.W.2: 90 of 'Max. horizontal width of M7 : 640nm' at (108.46, 40.86) in ufd_engine, ...

M7 allows 0.64 um across a vertical shape, and the released straps are
0.544 um. The same metal now runs in straps of 0.544 um: four times the
released number in the core (a pair every 2.7 um) and twice over the macros
(every 2.16 um). The same run showed the clock report failing at SS: the
dense M7 leaves the clock's wires fewer M7 tracks, and the routed trunk of
``core_clk`` reached 79 ps at the tree's inner aim of 50 ps and 67 ps at
40 ps. At 30 ps the worst tree pin is 49.7 ps.

Final layout
------------

The final layout (commit 17062e2) takes the M7 straps of 0.544 um at the
denser pitches, the M6 straps off the keep-out, the tree's 30 ps inner aim
and the clock port buffer. Its own sign-off run of ir, drc and routing
(build/signoff/dense_m7) passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placement, worst region
     - band west of the keep-out, 61.6% (whole core 57.9%)
   * - routed, worst region
     - band west of the keep-out, 64.6% (whole core 61.0%)
   * - global route
     - 3 routing cells over the reserve by one track, all with free tracks:
       at directory 2's pin edge (118.0, 3.4), under root bank 5 (110.6, 79.8)
       and at root bank 3's pin edge (84.4, 108.3)
   * - detailed route
     - 0 router violations, after the repair on extracted wires too
   * - setup at SS, flow's extraction
     - +173.2 ps
   * - hold at FF, flow's extraction
     - +18.0 ps
   * - cells
     - 50,540 logic cells (7,214.1 um2), 5,204 taps, 58,717 fill and decap
   * - drop at the worst offset
     - 2.92% on VDD, 2.78% on VSS
   * - clock pin slew, worst
     - 49.7 ps at SS, 42.3 ps at TT, 39.9 ps at FF

The last routing cells over the reserve sit at the macros' pin edges. Every
grid that cut the drop below 3% left one to six such cells, and every grid
with none missed the drop. Detailed routing finished every one of these
layouts with no violation, so the derivative was routed with them, and they
stay open in the README.

Worst paths and repair
----------------------

Timing of the final layout in the flow, at SS for setup and FF for hold on
core_clk, before and after each repair:

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, FF
   * - global route, before its repair
     - +45.4 ps
     - +8.7 ps
   * - global route, after it
     - +149.3 ps
     - +15.0 ps
   * - detailed route, extracted, before the routed repair
     - +173.2 ps
     - +11.0 ps
   * - after the routed repair (hold to 18 ps)
     - +173.2 ps
     - +18.0 ps
   * - sign-off, release run of d7c6ebb
     - +197.1 ps
     - +15.0 ps

The worst setup paths in sign-off (timing/func/SS/setup.rpt of the release run)
are a lane's query pipeline and the union-find engines' find loop, each
about 18 cells:

.. code-block:: text

   0.1971 u_core.g_lane[2].u_growth_lane.pipe3[12]$_DFF_P_ -> u_core.g_lane[2].u_growth_lane.query4[5]$_DFFE_PP_
   0.1972 u_core.u_union_find.g_engine[6].u_engine.node[9]$_DFF_P_ -> u_core.u_union_find.g_engine[6].u_engine.req_target[7]$_DFF_P_
   0.1986 u_core.u_union_find.g_engine[2].u_engine.node[10]$_DFF_P_ -> u_core.u_union_find.g_engine[2].u_engine.req_write$_DFF_P_

and the worst hold paths at FF end at the dispatcher and ``lane_xbar``:

.. code-block:: text

   0.0150 u_core.u_cluster_out.clu_data[5]$_DFFE_PP_ -> u_core.u_dispatcher.flight_id[60]$_DFF_P_
   0.0154 u_core.u_spatial_index.g_request[6].held_addr[0]$_DFF_P_ -> u_core.u_lane_xbar.idx_owner[16]$_DFF_P_
   0.0156 u_core.u_row_directory.fifo_data[107]$_DFFE_PP_ -> u_core.u_dispatcher.return_id[7]$_DFF_P_

Sign-off reads hold about 3 ps lower than the flow's own extraction after the
routed repair, as at the released levels.

Banned filler
-------------

The release run's own checks on commit 17062e2 counted 151 one-site SLVT
fillers (FILLERxp5_ASAP7_75t_SL) in the derivative, a cell that the kit update
bans; the readiness check then let banned fill pass on every level. It now
fails any banned instance on the derivative. Leaving the filler out failed the
fill stage:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 1 sites (0.05x0.27 um) at (64.37, 2.97) um between rebuffer4950 and u_core.u_spatial_index.g_bank\[0\].held\[25\]$_DFF_P_

since the filler placement closes a one-site gap between two SLVT cells with
that filler alone. Taking no SLVT cells in the derivative's repairs filled the
rows but left two router violations (Lef58EolKeepOut on M2 at a flop's pin)
and +127.2 ps of setup. The final stage now swaps each of the 151 fillers for
the RVT filler of the same size (commit d7c6ebb). Fillers have no signal pin,
so the routes and every other cell are those of 17062e2.

Failed on the way
-----------------

- Cutting the strip above the keep-out free of cells, so that its M2 and M4
  carried the crossing wires, gave 9 overflowing cells and +68.8 ps.
- Routing capacity unreserved over the keep-out moved the overflow to its
  edges (74 cells). 15% of the tracks reserved instead of a fifth, the
  placer's aim at 80% and 0.65 um gaps between back-to-back macros all made
  it worse (7, 21 and 21 cells).
- Drop checks on placed layouts cannot run: sign-off's power comes from
  extracted wires.
- make left the derivative's GDS older than its DEF once in a working build:
  the DEF is a second output of the final stage without a recipe of its own,
  so make did not see it change, and a drop check on that GDS failed LVS. A
  clean checkout builds both.
