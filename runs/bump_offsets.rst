Worst bump offset
=================

The chip abuts its engines, so each column and row of the array meets the 50 um
bump grid at its own offset, while the released levels are signed off at one
offset (first bump 25 um in from the die's lower left corner, VDD there). Every
offset of the grid was scanned over ``ufd_engine_eco2``, and its drop was
signed off at the worst one. At that offset the block fails the specification's
3% if only the pads that lie wholly over the die feed it, and passes if the
pads that overhang its edges by 0.5 um feed their straps too.

All runs are on the routed layout of release 1.1 (build/eco2, as built by
the release run of 6d194fe), with the scan and targets of 4632723 and
5d0a405. The sign-off runs are ``signoff run --only ir -j 4`` (signoff 1.6d),
6.5 to 7 min each. Three of them ran side by side, and the fourth ran on its
own after them.

The scan
--------

``scripts/bump_worst.py`` reads the die area and the M9 straps of VDD and VSS
from the DEF (34 of each, 1.776 um wide, 5.556 um apart). It places the VDD
bump at every offset from 0 to 100 um in x and 0 to 50 um in y, in steps of
0.5 um. A shift of (50, 50) um gives the same grid, so this covers each grid
once, the net-swapped ones included. For each offset it counts the whole pads
of each net and finds the point of the die farthest from their centres. The worst
offset has the fewest whole pads of either net, and then the farthest point.

The count of whole pads changes only where a pad edge crosses a die edge. On
this outline that splits every 50 um into intervals of 32.05 and 17.95 um in
x, and 16.03 and 33.97 um in y. The 0.5 um step therefore samples each
interval at least 32 times. The farthest distance moves no faster than the
offset, so the sampled worst is within 0.71 um of the true one.

.. list-table:: Offsets by whole pads (build/own/ufd_engine_eco2/bump_worst/report.txt)
   :header-rows: 1

   * - whole pads VDD / VSS
     - columns x rows
     - offsets
     - share
     - farthest point from VDD / VSS (um)
   * - 3 / 3
     - 3 x 2
     - 4,690
     - 23.4%
     - 122.0 / 122.0
   * - 4 / 4
     - 4 x 2
     - 8,710
     - 43.5%
     - 106.9 / 106.9
   * - 4 / 5 and 5 / 4
     - 3 x 3
     - 1,155 each
     - 5.8% each
     - 93.8 / 76.2 and 76.2 / 93.8
   * - 6 / 6
     - 4 x 3
     - 4,290
     - 21.4%
     - 84.2 / 84.2

Every offset leaves at least three whole pads of each net. The worst offsets
sit at the corners of the 3 x 2 class, where the last column and row have
just left the die:

.. list-table::
   :header-rows: 1

   * - VDD bump at (um)
     - whole pads VDD / VSS
     - farthest from VDD / VSS (um)
   * - (40.5, 24.5), chosen
     - 3 / 3
     - 122.0 / 94.1
   * - (90.5, 24.5), the same with the nets swapped
     - 3 / 3
     - 94.1 / 122.0
   * - (40.5, 7.5), (57.5, 24.5)
     - 3 / 3
     - 121.9 / 94.2 and 121.9 / 94.1
   * - (25.0, 25.0), released
     - 4 / 4
     - 94.2 / 92.7

At (40.5, 24.5) the pads of the east column (x = 190.5 um) reach 0.455 um
beyond the die and those of the north row (y = 124.5 um) 0.47 um. The
farthest point from a whole VDD pad is the die's north-east corner, 122 um
from the pad at (140.5, 24.5). The pads of this column sit on a VSS strap
rather than midway between straps, so each whole VDD pad covers two VDD
straps and each VSS pad three (30 and 45 feed points).

Drop
----

Each case writes its feed points with the scan and runs the ir check on a
copy of signoff/ufd_engine_eco2.toml whose common part takes them in place of
the released ones. Power is the same 126.2 mW at TT in the workload in every
run.

.. list-table::
   :header-rows: 1

   * - case
     - VDD bump at (um)
     - pads that feed
     - feed points VDD / VSS
     - VDD drop
     - VSS drop
     - run
   * - released
     - (25, 25)
     - 12, whole and partial
     - 84 / 84
     - 2.25% (15.7 mV)
     - 1.60% (11.2 mV)
     - release 1.1, build/signoff/ufd_engine_eco2
   * - released, whole pads only
     - (25, 25)
     - 8
     - 60 / 60
     - 2.58% (18.1 mV)
     - 2.39% (16.7 mV)
     - build/signoff/eco2_ir_released_whole
   * - worst
     - (40.5, 24.5)
     - 6, whole only
     - 30 / 45
     - 3.39% (23.7 mV), FAIL
     - 3.78% (26.4 mV), FAIL
     - build/signoff/eco2_ir_worst
   * - worst, partial pads feed
     - (40.5, 24.5)
     - 12, whole and partial
     - 56 / 75
     - 1.96% (13.7 mV)
     - 2.40% (16.8 mV)
     - build/signoff/eco2_ir_worst_partial
   * - net swap of the released map
     - (75, 25)
     - 12, whole and partial
     - 84 / 84
     - 1.91% (13.4 mV)
     - 2.29% (16.0 mV)
     - build/signoff/eco2_ir_swap

The worst points of the failing run are these::

  fail drop/VDD: 3.3866 % (at most 3), 23.7 mV at clkbuf_macro_18 (139.914, 107.73)
  fail drop/VSS: 3.778 % (at most 3), 26.4 mV at u_core.u_spatial_index.g_bank[7].u_ram.u_macro (191.236, 22.944)

The VSS figure comes from the SRAM bank in the south-east corner, about 70 um
from the nearest whole VSS pad, and the VDD figure from a clock buffer in the
north of the core, 60 um from the nearest whole VDD pad. The
released map also leans on pads that overhang the die. Its north row reaches
about 1 um beyond the north edge and gives 24 of the 84 points of each net.
Without that row the released offset gives 2.58% on VDD and 2.39% on VSS,
worst near the north edge at (57.6, 113.1) um, which still passes. On VSS,
counting whole pads only adds 0.79 points at the released offset, and the
worst offset adds another 1.39.

Array pitch
-----------

The VDD bumps are the points (50i, 50j) with i + j even. A shift by (100, 0),
(0, 100) or (50, 50) um maps them onto themselves, and a shift by (50, 0) or
(0, 50) um turns them into the VSS bumps. Every engine of a plain array sees
the released offset only if both array pitches are multiples of 100 um. With
the outline of 198.045 x 132.030 um that is 200 x 200 um, with gaps of
1.955 um between columns and 67.97 um between rows. If the swapped map is
accepted, multiples of 50 um suffice, and 200 x 150 um leaves 17.97 um
between rows. Rows 150 um apart that move 50 um east or west from one row to
the next also keep every engine on the released map, because (50, 150) is a
shift of the first kind.

The swap is not free. It moves the worse drop from VDD to VSS and raises it
from 2.25% to 2.29%, still under 3%. What the chip's own budget leaves on VSS
falls from 1.40% to 0.71% of the supply (if the chip's limit is also 3%).

Engines abutted at the outline's pitch drift by +1.955 um a column in x and by
67.97 um (mod 100) a row in y. In a 4 x 4 array with the first engine on the
released offset, every engine lands in the 4 / 4 or 6 / 6 class, at x offsets
from 25.0 to 30.9 um. The 3 / 3 class needs the grid's origin to move more than
9.2 um east or 17 um west. Those sixteen offsets were evaluated in a Python
session with the scan's own functions. That session is not kept.

Commands
--------

::

  make -o build/eco2/ufd_engine_eco2.def eco2-ir-worst
  make -o build/eco2/ufd_engine_eco2.def eco2-ir-worst BUMP_CASE=worst_partial BUMP_OPTIONS=--partial-pads
  make -o build/eco2/ufd_engine_eco2.def eco2-ir-worst BUMP_CASE=released_whole BUMP_OPTIONS="--offset 25 25"
  make -o build/eco2/ufd_engine_eco2.def eco2-ir-worst BUMP_CASE=swap BUMP_OPTIONS="--offset 75 25 --partial-pads"
  make test-bump-worst

The ``-o`` keeps make from building the layout again, since the build
folder was copied from the release run and is older than the checkout. Each
target writes its feed points and report under
build/own/ufd_engine_eco2/bump_CASE/, with the configuration it runs. The
fragment of ``--offset 25 25 --partial-pads`` is equal, point for point, to
the released one in signoff/ufd_engine_common.toml, so the scan's pad rule
is the released script's. ``make test-bump-worst`` passed. Its bad cases
failed for every expected reason (an M9 strap of VSS that runs east, no VSS
strap, offsets with no whole pad of either net, no die area), and on a copy
of the layout's outline and straps it chose the same offset as on the
layout.

Not run
-------

- A full sign-off at the worst offset. Only the ir check ran, and ``power``
  was computed for it but not judged.
- A scan that ranks offsets by feed points or by strap alignment. Under the
  partial-pad rule the worst drop may lie at another offset than
  (40.5, 24.5).
- ``ufd_engine`` and ``ufd_engine_eco`` at the worst offset. They share the
  grid and the macros' power basis, but were not run.
- The derivative level ``ufd_engine_dense``, which does not exist yet.
- The package and the chip's own supply, which sign-off leaves out.
