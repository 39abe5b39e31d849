Spare-cell fabric of release 1.5
================================

``ufd_engine_spare`` is the power recovery laid out anew with 54 groups of
spare cells (Specification of ufd_engine, section Spare-cell fabric of release
1.5). The fabric stage starts from the power recovery's database after the
grid, so the netlist, the macro and pin places, the grid and the clock
structure are that level's. Every trial ran on 5 threads, and the full flow
from the fabric to the routed database took about six minutes. Ideas were
judged at global route. The trials' settings were not committed one by one;
the final layout is that of commit f0bf12b, which the release run of 31a070e
rebuilt with the same DEF and netlist hashes (run record *Release 1.5*). The
sign-off figures here are that run's.

The fabric
----------

``build/spare/fabric/summary.txt`` of the final layout::

    groups 54 (27 with LVT copies), grid points left out 0:
    spare cells 999, 112.98 um2, 1.75% of the synthesized cell area 6453.1 um2
    reach from any row: 16.42 um to a group, 32.04 um to a group with LVT copies

The 999 spares are 1.55% of the final cell area (7,286.6 um2). The fabric
check on the routed layout (``make fabric-check``) measures the largest
distance from any logic cell to the nearest free spare of each master:

.. list-table:: Reach on the routed layout (build/own/ufd_engine_spare/fabric.txt)
   :header-rows: 1

   * - masters
     - worst reach
     - limit
   * - RVT gates, flop and ties
     - 16.30 to 16.62 um (AOI21x1 the worst, from a cell at (44.9, 110.0) on
       the west edge of the north macro row)
     - 17.5 um
   * - LVT copies
     - 26.30 to 27.25 um (NOR2x1, from the north edge at (58.8, 129.7))
     - 30 um
   * - spare flop clocks
     - 54 of 54 on ``core_clk`` through 8 or 9 clock buffers
     -

``make test-fabric-check`` removes group 17, which leaves the widest hole
(26.9 um), and fails all ten RVT reach lines at 26.4 to 27.1 um. It moves
the spare flop nearest to a clock gate (``spare_18_flop``, behind an
``ICGx4DC``) and fails that flop's clock line alone.

Cost against the power recovery
-------------------------------

.. list-table:: Sign-off figures (``ufd_engine_lp``: release 1.4 run of d3e3bac)
   :header-rows: 1

   * - figure
     - ``ufd_engine_lp``
     - ``ufd_engine_spare``
   * - placed cells
     - 50,789
     - 52,121 (999 spares)
   * - cell area
     - 7,184.9 um2
     - 7,286.6 um2
   * - power over the workload
     - 81.84 mW
     - 81.49 mW
   * - setup at SS, 1.0 ns
     - +92.7 ps
     - +83.1 ps
   * - hold at FF
     - +16.6 ps
     - +15.5 ps
   * - power over the busy interval (window 0)
     - 92.20 mW
     - 91.8 mW
   * - drop over the busy interval
     - 1.65% VDD, 1.14% VSS
     - 1.74% VDD, 1.16% VSS (limit 2.25%, 1.60%)
   * - global-route overflow
     - 0
     - 0

The spares draw no switching power. Their leakage and the 54 extra clock pins
are within the spread between two layouts of the same netlist: the repair
steps placed 1,725 buffers here against 1,638.

The first placement's worst setup slack by path class at SS (``make
spare-paths`` and ``make lp-paths``, ideal clocks at detailed placement):

.. list-table:: Worst slack at detailed placement (ps)
   :header-rows: 1

   * - class
     - ``ufd_engine_lp``
     - ``ufd_engine_spare``
   * - SRAM read to its return register
     - 123.2
     - 104.6
   * - find loop, second cycle
     - 178.0
     - 191.0
   * - root-table writes and other inputs
     - 178.0
     - 137.7
   * - lane pipeline, into the lanes
     - 108.2
     - 76.6
   * - index and directory control
     - 101.7
     - 70.4
   * - dispatcher and window control
     - 170.4
     - 70.0
   * - link FIFO and syndrome ports
     - 365.1
     - 247.0
   * - all ``core_clk`` paths
     - 93.4
     - 70.0

Every class loses some slack, the control classes most (20 to 100 ps): the
fixed groups stand where the placer put their logic before, and the logic
spreads around them. Repair and the tree give most of it back; at global route
the worst path is +49.9 ps against +73.4 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
     - what it showed
   * - first layout
     - groups of xp5 gates and INVx2, 0.216 um between their cells
     - 1 overflow cell, setup +56.9 ps (final)
     - spares 1.37% of the cell area; the overflow at the top of the channel
       between root tables 0 and 1, beside group 17
   * - x1 gates
     - INVx3, x1 NAND2, NOR2, AOI21, OAI21, XOR2
     - 1 overflow cell
     - 1.53% of the cell area
   * - A
     - placer's routability aim 80%
     - 1, at the keep-out's north-west corner
     - the overflow moves with the placement
   * - B
     - placement density 0.56
     - 2, at the die's south edge
     - lower density alone does not help
   * - C
     - the cells of a group abut
     - 1, in the corridor under the south macros
     - +117.3 ps at global route; the corridor carries the index banks' read
       data to their holding registers in the middle
   * - D
     - abutting, density 0.56 and aim 80%
     - 2, at the north edge over the root tables
     - the lower density undoes the aim
   * - E
     - abutting and aim 80%
     - 0, +59.8 ps
     - taken
   * - F
     - abutting and density 0.56
     - 1
     -

Groups whose cells kept 0.216 um between them broke the rows around each
group into short runs, which the placer could fill only with small cells. With
the cells abutting and the placer aiming at 80% of the capacity, global route
ends with no overflow, and detailed routing with no marker.

What failed or was not run
--------------------------

- The first layout's one overflow cell, and each trial's, are above.
- Hold at FF is 15.5 ps in sign-off's figure (scan_in[6] into a scan input of
  ``defect_extract``), 0.5 ps over the target of 15 ps. The routed hold aim
  stays the power recovery's 19.5 ps. It was not raised, since the figure is
  met and the layout rebuilds to the same hash.
- The first placement's control classes lose 20 to 100 ps to the fixed groups.
- No spare was taken in the base, so the reach on ``ufd_engine_metal`` is not
  held to the limits: the ECO takes four spares from group 3.
