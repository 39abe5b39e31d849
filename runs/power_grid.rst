Power grid rework
=================

The first full sign-off run failed only the static drop, with 11.5% on VDD and
19.6% on VSS against the specification's 3%. The worst points were inside the
south row of SRAMs. Each macro draws about 7.5 mA (its Liberty power plus the
3 mW of the limits), and that current left the macro grid through one M5 and
one M6 strap at the macro's top edge, because the core grid's M7 stops at the
macro halo and nothing joined a macro to the M8 and M9 mesh above it. The mesh
itself was thin: 1.6 um straps at an 8 um pitch, a fifth of each layer per net.

The grid was rebuilt in the power stage. Sign-off now measures 2.28% on VDD
and 1.61% on VSS. All figures below come from the working tree at c3a8cb2
with these changes, unless a row names another run.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width (um)
     - pitch of one net (um)
     - share of the layer per net
   * - M1, M2
     - rows
     - 0.018 rails
     - 0.54 (every other row edge)
     - n/a
   * - M5 / M6 / M7
     - core
     - 0.12 / 0.288 / 0.544
     - 5.4 / 5.4 / 10.8
     - 2% / 5% / 5%
   * - M5 / M6
     - over each macro
     - 0.12 / 0.288
     - 1.08 / 2.16
     - 11% / 13%
   * - M7 (new)
     - over each macro
     - 0.544
     - 4.32
     - 13%
   * - M8, M9
     - whole core
     - 1.776 (was 1.6)
     - 5.556 (was 8.0)
     - 32% (was 20%)

The M8 and M9 straps alternate VDD and VSS at 2.778 um, so nine pairs fall in
every 50 um of the bump map. Their width and the 1.002 um gap sit just inside
the deck's 2 um width limit and 1 um spacing for long edges. The offset puts
each bump column midway between a VSS and a VDD strap, so every 16 um pad lies
over three whole M9 straps of its own net.

The macro grid now carries its own M7 and connects it to the core grid's M8.
A macro's current rises through the M5 straps over its M4 pins, the M6 straps
and the M7 straps to the mesh directly above it. Every crossing gets a via
array:

.. list-table::
   :header-rows: 1

   * - connection
     - cut pitch (um)
     - cuts at a crossing
     - arrays in the layout
   * - M6 to M7
     - 0.078
     - 4 x 7
     - 2,356 (was 1,310)
   * - M7 to M8
     - default (0.078)
     - 23 x 7
     - 1,232 (was 616)
   * - M8 to M9
     - 0.114
     - 15 x 16
     - 1,530 (was 768)

``scripts/bump_sources.py`` now feeds only the straps that lie wholly under a
pad. It used to take any strap that the pad touched, which put some points up
to 0.8 um outside the pad. The regenerated ``[power]`` table has 84 points a
net (three straps under each pad, points 4 um apart, four a strap in the north
row where the straps end), against 56 before. The bump map is unchanged.

Method
------

Candidate grids were tried in a scratch OpenROAD session with
``analyze_power_grid``. It read the layout that sign-off had exported, set the
layer resistances to the kit's values (0.401 ohm a square on M8 and M9), took
each instance's power from sign-off's power table with 3 mW added to each
macro, and fed each net from a voltage-source file at the ``[power]`` points.
For each candidate it removed the supply wires and pins, ran the power stage's
commands again and wrote new source points with ``bump_sources.py``. On the
unchanged first layout it gave 11.52% and 19.57%, against sign-off's 11.53% and
19.59%.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - global route edges over capacity
     - router markers
   * - first full sign-off run, old grid
     - 11.53% (80.7 mV)
     - 19.59% (137 mV)
     - 0
     - see its record
   * - scratch, first layout, old grid
     - 11.52%
     - 19.57%
     - n/a
     - n/a
   * - scratch, first layout, mesh 1.92 um at 6.25 um pairs, macro M7 at 4.32 um
     - 2.41%
     - 1.92%
     - n/a
     - n/a
   * - scratch, the same with macro M7 at 2.16 um
     - 2.30%
     - 1.79%
     - n/a
     - n/a
   * - scratch, mesh 1.92 um at 5.84 um pairs (not on the bump grid)
     - 2.17%
     - 1.66%
     - n/a
     - n/a
   * - scratch, final mesh, macro M7 at 4.32 um
     - 2.33%
     - 1.61%
     - n/a
     - n/a
   * - scratch, final mesh, macro M7 at 2.16 um
     - 2.19%
     - 1.48%
     - n/a
     - n/a
   * - built, final mesh, macro M7 at 2.16 um: scratch, then
       ``signoff run --only power,ir``
     - 2.14%, then 2.147% (15.0 mV)
     - 1.61%, then 1.472% (10.3 mV)
     - 16
     - 8 (M4)
   * - built (scratch copy), old grid on the frozen outline
     - n/a
     - n/a
     - 3
     - 136 (128 V6 cut spacing, 8 M4)
   * - built, final grid: scratch, then ``signoff run --only power,ir``
     - 2.27%, then 2.280% (16.0 mV)
     - 1.61%, then 1.606% (11.2 mV)
     - 0
     - 8 (M4)

The sign-off run on the final layout reported 126.2 mW, of which 117.9 mW in
the macros, and::

   drop/VDD: 2.2801 % (at most 3), 16 mV at clkbuf_leaf_157_core_clk (181.872, 11.07)
   drop/VSS: 1.6056 % (at most 3), 11.2 mV at u_link_fifo.g_half[0].u_regfile.u_macro (6.34, 50.64)

The run on the layout with the denser macro M7 gave 2.147% (15 mV) and 1.4717%
(10.3 mV) at nearly the same points.

With M7 straps at 2.16 um, half of M7 over the macros was supply, and global
routing had 16 edges over the adjusted capacity (each with free tracks), in the
margin under the south row. At 4.32 um there were none, so the lighter M7 was
kept, at a cost of about 0.13 points of drop in the scratch runs. The worst VDD
point sits in the south-east corner, 50 to 65 um from the nearest VDD bumps,
where the map's checkerboard leaves only VSS bumps close by. The worst VSS
point is the west FIFO register file, at the die's west edge.

The router's own check on the final layout lists 8 M4 spacing markers, all at
macro edges that abut other macros 0.03 to 0.06 um apart, as on the first
layout. The 128 V6 cut-spacing markers that the old grid left at the ends of
core M6 straps beside the macro grids are gone.

Checks of the final grid
------------------------

``signoff run signoff/ufd_engine.toml --only routing,drc,lvs,grid,slack -j 4``
on the final layout passed all five checks:

.. list-table::
   :header-rows: 1

   * - figure
     - first full sign-off run
     - final grid
   * - setup slack, func, SS
     - +208 ps
     - +231 ps
   * - hold slack, func and shift, FF
     - +7.1 ps
     - +10.0 ps
   * - routing violations, opens, shorts
     - 0
     - 0
   * - DRC markers beyond the stock rules
     - 0 (55,071 in stock rules)
     - 0 (73,891 in stock rules)
   * - global route edges over capacity (flow's report)
     - 0
     - 0

The stock-rule markers grew with the new vias: V7.M8.AUX.2 from 19,796 to
35,914 and V6.M7.AUX.2 from 6,867 to 9,503. Stock blocks break these rules
too, and sign-off does not judge them.

Not checked or left open
------------------------

- The DRC deck ran on 56 of the die's 280 windows, as sign-off chooses.
- Current density is not judged, since the kit gives no limit.
- The macros' current is their Liberty power plus the limits' 3 mW, spread
  over their supply pins. The real SRAM current and where it is drawn are
  unknown, so the drop inside a macro is an estimate.
- Only the checks named above ran on the final layout. The full sign-off run
  and its ``--record`` row are still to be made.
