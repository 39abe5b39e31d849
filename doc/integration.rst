Integration of ufd_engine
=========================

ufd_engine is a hard block of 198.045 x 132.030 um (1.5:1, frozen at RTL
freeze, commit cb8d4d3), placed 16 times on the decoder chip, once for each
logical patch. It holds 22 SRAM macros, routes its signals on M1 to M7 and
takes its power from bumps through an M8 and M9 mesh. Its function and ports
are specified in Interface of ufd_engine, and its design in Specification of
ufd_engine. These notes give what the chip top must provide and what it may
assume.

Ports and timing budgets
------------------------

The budgets below are what the chip top may use outside the block. They count
from the mean clock arrival at the block's own registers, so the block's clock
insertion delay is already accounted for. The minimum is 0 ns in both
directions. Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every
output to see 5 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - outside the block
   * - ``link_clk``
     - in
     - 1
     -
     - west
     - 312.5 MHz
   * - ``link_rst_n``
     - in
     - 1
     - async
     - west
     - see Resets
   * - ``syn_valid``, ``syn_data``
     - in
     - 1, 128
     - link_clk
     - west
     - 1.4 ns
   * - ``syn_ready``
     - out
     - 1
     - link_clk
     - west
     - 1.4 ns
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - see Resets
   * - ``clu_valid``, ``clu_data``
     - out
     - 1, 64
     - core_clk
     - east
     - 0.5 ns
   * - ``clu_ready``
     - in
     - 1
     - core_clk
     - east
     - 0.5 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - south
     - held in each mode
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - south
     - 0.5 ns
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - south
     - 0.5 ns

Inside the block this leaves 1.7 ns on the link ports (3.2 ns less 1.4 ns and
100 ps of uncertainty) and 725 ps on the cluster ports (1.25 ns less 0.5 ns and
25 ps). ``syn_ready``, ``clu_valid`` and ``clu_data`` come straight from
registers, and ``clu_ready`` lands in a skid buffer. The block adds the hold
buffers that its inputs need for a minimum of 0 ns. The top must hold its own
capture registers against outputs that can change right at the block's mean
clock arrival. The scan ports have 0.5 ns outside the block, against
``link_clk`` for chain 0 and ``core_clk`` for chains 1 to 7, which leaves
9.5 ns inside at the 100 MHz shift clock.

The top should time the port paths flat, with the block's netlist and SPEF, as
well as with its Liberty views, because hold on those paths depends on both
clock trees.

Clocks
------

- ``core_clk`` runs at 800 MHz and ``link_clk`` at 312.5 MHz in func, both at
  100 MHz in shift.
- The two clocks are asynchronous. The block synchronizes everything that
  crosses, and the top must not time one against the other.
- The block's constraints carry a setup uncertainty of 25 ps on ``core_clk``
  and 100 ps on ``link_clk``, and 8 ps for hold. The chip's clock sources must
  keep their jitter within those figures.
- ``core_clk`` enters at the north edge and ``link_clk`` at the west edge. The
  block's Liberty views carry its clock insertion delay.

The project's clock report measured the insertion delay at SS with extracted
parasitics on the routed layout of 80bc0e6:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - insertion delay (ps)
   * - ``core_clk``
     - registers
     - 10,465
     - 224.4 to 257.0 (mean 232.5), skew 32.7
   * - ``core_clk``
     - macros
     - 22
     - 233.3 to 257.0
   * - ``link_clk``
     - registers
     - 40
     - 67.1 to 67.7
   * - ``link_clk``
     - macros
     - 2
     - 79.3 to 85.5

The clock report also reads the rise and fall slew at every pin on the nets of
both trees, that is the buffer and clock gate inputs and outputs and the clock
pins of registers and macros. It does so at SS, TT and FF in func and in shift
mode, and fails on any pin over the tree's sink slew target of 60 ps, which it
applies at every corner. ``make clock-report`` on the routed layouts of
release 1.1 (6d194fe), with extracted parasitics, gave the same worst slews
for ``ufd_engine``, ``ufd_engine_eco`` and ``ufd_engine_eco2`` and for both
modes:

.. list-table::
   :header-rows: 1

   * - clock
     - pins read
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 12,093 (12,111 in ``ufd_engine_eco2``)
     - 58.9, root buffer input
     - 42.0, SRAM clock pin
     - 39.6, SRAM clock pin
   * - ``link_clk``
     - 56
     - 44.8, register file clock pin
     - 39.8, the same pin
     - 37.5, the same pin

The worst pin at SS is the input of the ``core_clk`` root buffer, whose slew
comes from the constraints' driving cell (BUFx4 at the port) and the wire from
the pin. It is 1.1 ps under the target, so the chip's driver of ``core_clk``
should be no weaker than that cell.

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low and asynchronous. Assertion and
release are both synchronized inside the block, so the top needs no timing
relation between a reset and any clock. The chip top must meet these
conditions:

- Both clocks run while either reset is asserted, including at power-up. The
  reset handshakes between the two sides of the link FIFO need both.
- Each reset stays asserted for at least the minimum length given in Interface
  of ufd_engine, section Resets.
- The resets may be asserted and released at any time, alone or together, and
  in any order.

A port closes from its own register within five edges of its own clock after
its own reset pin falls. ``syn_ready`` also closes under a core reset, within
the time given in Interface of ufd_engine, section Resets. A transfer on those
edges is a normal transfer, and a record taken then has been delivered.
A beat taken then may still be read by the core, and a SYNDROME packet that
such beats leave unfinished is cut, which restarts the stream. After release,
``syn_ready`` rises only when the reset handshake has ended, so the sender can
offer a beat at once and it is taken when ``syn_ready`` rises.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - scan_mode
     - clocks
   * - func
     - 0
     - 0
     - 800 MHz and 312.5 MHz
   * - shift
     - 1
     - 1
     - 100 MHz on both

In shift mode the clock gates are open and the reset synchronizers are
bypassed. Capture at speed is not a signed-off mode.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - link_clk
     - 20, link domain
   * - 1 to 7
     - ``scan_in[7:1]``
     - ``scan_out[7:1]``
     - core_clk
     - 1,489 each, core domain

The lengths are those of scan insertion at the first placement (CI flow,
2a1720c), and the routed layout of 80bc0e6 has the same. A chain inverts or not
depending on its flops, so a pattern is compared after it has passed the whole
chain. The project's scan shift simulation on the routed netlist of 80bc0e6
(``make gds``, then ``make own-checks``) passed all eight chains, 128 bits
each, with 0 mismatches.

Power and bump map
------------------

The block assumes the chip's bumps directly above it. VDD and VSS bumps
alternate in both directions on a 50 um grid, and each bump feeds the M9 strap
segment of its own net under its 16 um pad. Twelve bumps fall on the block.
The first sits 25 um in from the die's south-west corner, and the sign-off drop
analysis feeds the grid at these points, in block coordinates:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 25 um
     - 75 um
     - 125 um
     - 175 um
   * - 125 um
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25 um
     - VDD
     - VSS
     - VDD
     - VSS

With the frozen outline the pads of the north row reach about 1 um beyond the
die's north edge. The top must place the block so that its bump grid falls on
these points. If it cannot, the block's drop must be computed again with the
real bump positions. The M9 straps of VDD and VSS alternate at a pitch of
2.778 um, nine pairs to every 50 um, and each bump column falls midway between
a VSS and a VDD strap. A pad feeds only the straps of its own net that lie
wholly under it: three of them, at points 4 um apart along each. Moved by a
few um, a pad still covers two or three of them.

The bump map is a requirement on the chip. The block's drop holds only if
the chip's bumps over it follow this model, which scripts/bump_sources.py
turns into the sign-off's feed points:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - pitch
     - 50 um in x and in y, the first bump 25 um from the die's lower left
       corner in both
   * - nets
     - VDD and VSS alternate in both directions, VDD where the column and
       row numbers add up to an even number (VDD at (25, 25) um)
   * - pad
     - at least 16 um wide, centred on its grid point
   * - straps fed
     - each pad feeds the M9 straps of its own net that lie wholly under
       it: three straps of 1.776 um (the M9 pair pitch is 5.556 um), fed at
       points 4 um apart along each, five under a whole pad
   * - placement
     - the block's grid points fall on the chip's bump grid to within a few
       um; a pad moved further covers fewer straps, and the drop must then
       be computed again

The block's own share of the drop is what sign-off measures from the bumps
down to the cells: 2.24% (15.7 mV) on VDD and 1.60% (11.2 mV) on VSS in the
closure run (run record *Closure of the layout, timing-view and verification findings*), at TT in the workload. That run's power is
126.2 mW, of which 117.9 mW is in the macros: their Liberty power plus the
3 mW each that the specification's limits add, about 5.4 mW a macro, where the
specification plans 3 mW. The logic and the clock tree take about 8 mW,
under their budget of 25 mW. The specification's 3% counts from the bumps, so
the drop above them, in the package and the chip's own supply, adds to the
block's and must fit in what the chip's budget leaves: 0.76% of the supply on
VDD and 1.40% on VSS if the chip's limit is also 3%.

Abutted engines meet the bump grid at a different offset in each column and
row, so the drop of ``ufd_engine_eco2`` was also computed at the worst offset
with sign-off's drop check alone (run record *Worst bump offset*). Over a whole period
of the grid, the fewest whole pads are three of each net, and the worst such
offset puts a VDD bump at (40.5, 24.5) um. Fed from those six pads only, the
block gives 3.39% on VDD and 3.78% on VSS, over the 3% (``make eco2-ir-worst``,
run build/signoff/eco2_ir_worst). If the six pads that overhang the east and
north edges by 0.5 um also feed the straps under them, as the released map
assumes for its north row, it gives 1.96% and 2.40% (run
build/signoff/eco2_ir_worst_partial). Every engine keeps the released offset
only if the array's pitch is a multiple of 100 um in both directions, which is
200 x 200 um for this outline. The map with VDD and VSS swapped gives 1.91% on
VDD and 2.29% on VSS (run build/signoff/eco2_ir_swap), so with swaps accepted a
pitch of 200 x 150 um is enough.

The block exposes VDD and VSS on M9. Signals stay on M1 to M7.

Sensor keep-out
---------------

The chip's process monitor and thermal sensor go into a keep-out of the
block, 20 x 30 um centred at 55% of the die width and 40% of its height. The
floorplan snaps its lower left corner to the site and row grid, which gives
these bounds in block coordinates (um, from the die's lower left corner):

.. list-table::
   :header-rows: 1

   * - edge
     - west
     - east
     - south
     - north
   * - position (um)
     - 98.928
     - 118.928
     - 37.800
     - 67.800

The block places no cells there and routes nothing below M5. The abstract
gives the chip the same picture:

.. list-table::
   :header-rows: 1

   * - layers
     - inside the keep-out
   * - implant and front-end layers, M1 to M4, V0 to V4
     - free for the chip. The abstract has no obstruction and no pin there.
   * - M5 to M9 and their vias
     - the block's own wires. The abstract shows each of them exactly, so the
       gaps between them are free.

The supply wires at the keep-out are these, as the abstract check reads them
from the routed DEF (``make handoff``, report
build/handoff/work/ufd_engine/abstract_keepout.txt):

.. list-table::
   :header-rows: 1

   * - layer
     - wires
     - at the keep-out
   * - M1, M2
     - 56 VDD and 56 VSS rails on each layer and each side, one for each row
       boundary
     - stop 0.018 um short of the west edge and 0.034 um short of the east
       edge, where the cut rows end
   * - M5
     - 4 VDD and 4 VSS straps, 0.12 um wide, running north
     - cross it, VSS at x 99.660 and VDD at x 99.852, repeating every 5.4 um
   * - M6
     - 6 VDD and 6 VSS straps, 0.288 um wide, running east
     - cross it, VSS at y 40.473 and VDD at y 40.857, repeating every 5.4 um
   * - M7
     - 2 VDD and 2 VSS straps, 0.544 um wide, running north
     - cross it, VSS at x 100.360 and VDD at x 105.760, repeating every
       10.8 um
   * - M8
     - 6 VDD and 6 VSS straps, 1.776 um wide, running east
     - cross it, VDD at y 37.501 and VSS at y 40.279, repeating every 5.556 um
   * - M9
     - 4 VDD and 4 VSS straps, 1.776 um wide, running north, pins of the block
     - cross it, VDD at x 98.617 and VSS at x 101.395, repeating every
       5.556 um

Only the M9 straps are pins. The rails and the M5 to M8 straps are
obstructions in the abstract, so the chip's netlist cannot connect the sensor
to them. Inside the keep-out the sensor can reach the block's supply only at
the M9 pins, from above, through the gaps that the abstract leaves between
the block's M5 to M8 wires (1.002 um between the M8 straps). The block has no
pins for the sensor's signals, and outside the keep-out the abstract blocks
every layer up to M9, so this abstract gives the sensor's signals no way out.
The outline was frozen without them, and their wiring is still to be agreed
with the chip top.

Pin order
---------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - ports
   * - west
     - 132
     - M4
     - ``link_clk``, ``link_rst_n``, ``syn_valid``, ``syn_data[127:0]``,
       ``syn_ready``
   * - east
     - 66
     - M4
     - ``clu_valid``, ``clu_data[63:0]``, ``clu_ready``
   * - south
     - 18
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - north
     - 2
     - M5
     - ``core_clk``, ``core_rst_n``

The exact order and position of the pins on each edge come from the layout
flow. They are written from the routed database into the pin order file of the
hand-off, one line a pin with its edge, layer and position.

Hand-off views
--------------

``make handoff`` builds the hand-off views of the four levels of the block
into a folder each: the signed-off block from build/final into
build/handoff/ufd_engine/, the kit-update ECO from build/eco into
build/handoff/ufd_engine_eco/, the error-cause ECO of release 1.1 from
build/eco2 into build/handoff/ufd_engine_eco2/, and the derivative of release
1.2 from build/dense/final into build/handoff/ufd_engine_dense/. The layout is not run again
unless a database is out of date. The target fails if a view is missing or
empty, if an ECO's database or the kit update's Liberty and RC are missing, or
if an abstract fails the keep-out check.

From release 1.1 the chip top takes ``ufd_engine_eco2``, which sends the error
causes in WINDOW_END (section Error causes below). Release 1.0 took
``ufd_engine_eco``, the block signed off on the kit update, the kit the chip is
built with. Both ECO levels are timed with the update's Liberty and RC.
``ufd_engine`` stays the signed-off reference on the kit before the update.
``ufd_engine_eco`` and ``ufd_engine`` differ in little:

.. list-table::
   :header-rows: 1

   * - view
     - ``ufd_engine_eco`` against ``ufd_engine``
   * - netlist
     - three one-site fillers of SLVT (``FILLERxp5_ASAP7_75t_SL``), which the
       update bans, are LVT (``FILLERxp5_ASAP7_75t_L``) of the same
       footprint. No logic cell, net or register changed.
   * - GDS, LEF
     - the threshold implant of those three fillers. Wires, pins, outline and
       the keep-out are the same.
   * - pin order, SDC
     - the same files
   * - Liberty, SPEF
     - timed and extracted with 10% more capacitance on M1 to M5. See the
       table below for the port arcs.

.. list-table::
   :header-rows: 1

   * - level
     - routed database
     - cell Liberty
     - layer RC and extraction
   * - ``ufd_engine``
     - build/final/ufd_engine.odb, with its DEF, netlist, GDS and SPEF
     - the kit's NLDM libraries
     - the platform's layer RC, and the flow's extraction
   * - ``ufd_engine_eco``
     - build/eco/ufd_engine_eco.odb, with its DEF, netlist, GDS and SPEF
     - the kit update's libraries (build/kit_update/lib), in which the banned
       cells are marked dont_use
     - the kit update's layer RC (build/kit_update/setRC.tcl), and the ECO's
       extraction with the kit update's rules
   * - ``ufd_engine_eco2``
     - build/eco2/ufd_engine_eco2.odb, with its DEF, netlist, GDS and SPEF
     - the kit update's libraries, as for ``ufd_engine_eco``
     - the kit update's layer RC and rules, as for ``ufd_engine_eco``

The macros keep the kit's own Liberty views at every level. Each folder holds
the same files, named after its level (``LEVEL`` below):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``LEVEL.gds``
     - a copy of the level's final GDS, the routed block merged with the
       standard cells. The kit's SRAM and register-file macros have no
       layout, so they stay empty cells of the macros' names.
   * - LEF
     - ``LEVEL.lef``
     - the abstract written from the routed database: outline of
       198.045 x 132.03 um, 218 signal pins on M4 and M5, VDD and VSS pins on
       M9, and obstructions on M1 to M9 and on the implant layers, with the
       keep-out as described in section Sensor keep-out
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - one timing model of the block's cell for each corner, in libraries
       ``LEVEL_SS``, ``LEVEL_TT`` and ``LEVEL_FF``, for the func mode
   * - netlist
     - ``LEVEL.v``
     - a copy of the level's final Verilog netlist, with scan and with the
       macros as instances
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the extracted parasitics of the routed block for each corner. Each
       level is extracted once, with one rule set, so the three files are
       copies of the same extraction.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - copies of the block's constraints for func and shift
   * - pin order
     - ``LEVEL.pins``
     - one line for each signal pin, as described below

The abstract is written twice from the routed database. The first write
grows every shape until neighbours merge and covers the block coarsely. The
second keeps every shape as drawn. The hand-off takes the first and cuts the
keep-out out of it. Below M5 nothing is left inside the keep-out, and from M5
up the shapes of the second write are put in. Before writing, the routing
obstructions that keep the block's own M1 to M4 wires out of the keep-out are
removed from the loaded database, since the writer would copy them into the
abstract. The abstract check then reads each written LEF against its routed
DEF (report build/handoff/work/LEVEL/abstract_keepout.txt). It fails on any
obstruction or pin below M5 inside the keep-out, on a signal pin there on
any layer, on an obstruction from M5 up where the DEF has no metal, and on
metal from M5 up that no obstruction covers. ``make test-abstract-keepout``
runs it on a bad abstract in tests/cases, and it must fail there.

Each Liberty view is written in a session with only its own corner loaded,
because with several corners every view would get the slow clock-to-output.
The session reads the level's routed database and SPEF, its cell Liberty and
layer RC, and the func constraints without their ``set_driving_cell`` lines
(build/handoff/func_model.sdc), so that no driving cell enters the arcs. Note
that the model leaves out path exceptions with a ``-to`` or ``-through``
point, which here are the bounds and hold exclusions between ``core_clk`` and
``link_clk``.

The copied SDC files keep their ``set_driving_cell`` lines, and they source the
sign-off command's SDC helper, which places the port budgets against the
layout's mean clock arrival. The top needs that helper, or its own
replacement, to read them.

Each line of the pin order file gives the edge (west, east, south or north),
the port name, the centre of the pin along the edge in um from the die's lower
left corner (y on the west and east edges, x on the south and north edges) and
the layer. The edges come in that order and the pins on each edge by rising
position. The supply pins are left out.

GDS, netlists, SPEF and the other views are build products and are not kept in
the repository.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-timing`` compares port arcs of every Liberty view with the
block's own flat timing at the same corner, one corner loaded in each
session. The flat side is the routed netlist with its SPEF under the full
func constraints. The view side is the view's cell under a top with the same
ports, clocks, uncertainties, derates, drivers and loads. Each figure is taken
at the block's ports, so neither the port budgets nor the driving cells of the
clock ports enter it:

- setup and hold are the latest and earliest arrival at the input port that
  still meet the check, counted back from the clock edge at the clock port,
  without the clock uncertainty,
- clock-to-output is the arrival at the output port after the launching edge
  at the clock port, for the late (max) and the early (min) path.

The figures below come from ``make handoff-timing`` on the closure layout
(build/final) and on the ECO database (build/eco), with the views of
``make handoff`` (build/handoff/work/LEVEL/timing.txt), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - ufd_engine view
     - flat
     - difference
     - ufd_engine_eco view
     - flat
     - difference
   * - SS
     - ``syn_data[0]`` setup to ``link_clk``
     - 273.3
     - 273.4
     - -0.1
     - 274.9
     - 275.0
     - -0.1
   * - SS
     - ``clu_data[0]`` clock-to-output, max
     - 598.5
     - 598.6
     - -0.1
     - 611.5
     - 611.7
     - -0.2
   * - SS
     - ``clu_data[0]`` clock-to-output, min
     - 495.8
     - 496.4
     - -0.6
     - 507.0
     - 507.7
     - -0.7
   * - SS
     - ``clu_ready`` hold to ``core_clk``
     - 130.7
     - 131.2
     - -0.5
     - 129.4
     - 129.9
     - -0.5
   * - TT
     - ``syn_data[0]`` setup to ``link_clk``
     - 184.7
     - 184.8
     - -0.1
     - 185.8
     - 185.8
     - 0.0
   * - TT
     - ``clu_data[0]`` clock-to-output, max
     - 409.6
     - 409.8
     - -0.2
     - 418.0
     - 418.3
     - -0.3
   * - TT
     - ``clu_data[0]`` clock-to-output, min
     - 345.3
     - 346.2
     - -0.9
     - 352.7
     - 353.5
     - -0.8
   * - TT
     - ``clu_ready`` hold to ``core_clk``
     - 107.2
     - 108.0
     - -0.8
     - 106.4
     - 107.1
     - -0.7
   * - FF
     - ``syn_data[0]`` setup to ``link_clk``
     - 136.9
     - 136.9
     - 0.0
     - 137.7
     - 137.7
     - 0.0
   * - FF
     - ``clu_data[0]`` clock-to-output, max
     - 303.0
     - 303.3
     - -0.3
     - 308.9
     - 309.0
     - -0.1
   * - FF
     - ``clu_data[0]`` clock-to-output, min
     - 259.7
     - 260.2
     - -0.5
     - 264.6
     - 265.1
     - -0.5
   * - FF
     - ``clu_ready`` hold to ``core_clk``
     - 95.5
     - 96.0
     - -0.5
     - 94.7
     - 95.1
     - -0.4

Every view is within 0.9 ps of flat timing, and the FF view has its own
clock-to-output. The ECO's clock-to-output reads 5 to 13 ps later than the
closure layout's, from the kit update's 10% more capacitance on M1 to M5, and
its setup and hold arcs move by under 2 ps. The views' setup and hold arcs
already hold the block's derates, while their delay arcs hold none. The top must therefore apply
cell-delay derates to the block's cell as it does to its own cells (the
block was signed off at 0.95 early and 1.05 late). In a trial run of the
same comparison with the derates left out of the view side, the SS
clock-to-output of ``clu_data[0]`` came out 577.9 ps against 606.6 ps flat
(on the layout of b871c6a).

Constraints the views do not carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views describe the func mode at the block's ports. The chip top
must apply the following itself, from the block's SDC files:

.. list-table::
   :header-rows: 1

   * - constraint
     - func
     - shift
   * - raw resets ``core_rst_n``, ``link_rst_n``
     - ``set_max_delay 1250 -ignore_clock_latency`` from the reset pins to the
       synchronizers they clear, and no hold check from them. The views only
       hold a setup arc of each reset against its own clock.
     - the same with a bound of 5000 ps, since the synchronizers are bypassed
   * - clock relation
     - ``core_clk`` and ``link_clk`` are asynchronous: the top must not time
       one against the other. Flat timing of the top needs the block's
       ``set_max_delay 1250 -ignore_clock_latency`` in both directions between
       the clocks and the hold exclusions between them, which the Liberty
       writer leaves out of the views.
     - the same
   * - port budgets
     - the block was closed with 1.4 ns outside it on the ``syn_`` ports,
       0.5 ns on the ``clu_`` and scan ports and a minimum of 0 ns, counted
       from the mean clock arrival (see Ports and timing budgets), with a
       BUFx4_ASAP7_75t_R on every input and 5 fF on every output
     - the same budgets, with both clocks at 100 MHz
   * - mode
     - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``, the case
       the views were written in
     - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``. The views
       hold no shift mode, so shift is timed flat with shift.sdc, the netlist
       and the SPEF.

Release 1.0
-----------

Release 1.0 is commit a165802, signed off at both levels from one ``make
signoff`` on a clean checkout, with ``signoff run --release`` passing on both
configurations (run record *Release 1.0*). Take these views from ``make handoff`` of
that commit:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - level to integrate
     - ``ufd_engine_eco``, from build/handoff/ufd_engine_eco/
   * - reference level
     - ``ufd_engine``, from build/handoff/ufd_engine/, on the kit before the
       update
   * - outline, pins
     - 198.045 x 132.030 um, 218 signal pins as in section Pin order, VDD and
       VSS on M9; the same at both levels
   * - timing at the ports
     - the Liberty views of section Hand-off views, with the constraints that
       they do not carry applied by the top
   * - power and drop
     - 126.2 mW in the workload at TT, 2.25% on VDD and 1.60% on VSS from the
       bumps of section Power and bump map
   * - open with the chip top
     - the sensor's signal and supply wiring in the keep-out, and the top's
       flat timing with the block's netlist and SPEF

Error causes
------------

From ``ufd_engine_eco2`` on, bits 5:2 of every WINDOW_END record give the
causes of its error flag (bit 0), one bit each, so the firmware can log link
faults per window and tell them apart. Bit 0 is set exactly when one of bits
5:2 is set. ``ufd_engine`` and ``ufd_engine_eco`` send bits 5:2 as 0.

.. list-table::
   :header-rows: 1

   * - bit
     - set when
     - what the firmware can conclude
   * - 2
     - a SYNDROME header carried a round number other than the one expected
     - rounds were lost or repeated, and the stream restarted with a reload
       round
   * - 3
     - a SYNDROME packet was cut short, by a link reset or by a header in
       place of a payload beat
     - a packet was lost in the link, and the stream restarted
   * - 4
     - a CONFIG packet with an illegal d or W was dropped
     - the settings stayed as they were
   * - 5
     - a header of unknown kind arrived, or payload beats came while a
       header was expected and were discarded
     - framing was lost and found again at the next header

A cause belongs to the window being filled when its event occurs, or to the
next window sealed when none is open, as the error flag does. A cutting
header is reported as a cut only (bit 3). If it is also of an unknown kind or
an illegal CONFIG, bit 5 or 4 follows in the next WINDOW_END. The rules are in
Interface of ufd_engine, section Error and overflow flags.

Release 1.1
-----------

Release 1.1 adds the level ``ufd_engine_eco2``, a functional ECO on the
routed database of ``ufd_engine_eco``, and the chip takes it from this release
on. The two released levels are unchanged and are rebuilt and signed off from
the same checkout. ``ufd_engine_eco2`` differs from ``ufd_engine_eco`` in
little, and the figures below come from ``make eco2`` (run record *Functional ECO of release 1.1*):

.. list-table::
   :header-rows: 1

   * - item
     - ``ufd_engine_eco2`` against ``ufd_engine_eco``
   * - function
     - WINDOW_END bits 5:2 carry the error causes. Every other field, record
       and cycle bound is the same, which the stream comparison of every case
       shows.
   * - ports, pins, pin order, outline, SDC
     - the same
   * - cells
     - 98 logic cells added (18 scan flops, 69 gates of the new logic, 11 of
       the repair), 25 removed, 2 resized, out of 49,188; 172 fill cells
       added and 148 removed. No existing cell or macro moved, and no
       clock-tree cell was added or moved.
   * - nets
     - 193 nets routed again, 180 of the patch and the rest of the repair
   * - scan
     - the 18 new flops are on core chain 6, which grows from 1,489 to 1,507
       flops. The other seven chains are unchanged (20 and 6 x 1,489).
   * - timing
     - worst setup at SS on the new record inputs of cluster_out, and
       port arcs within 0.8 ps of flat timing, as for the other levels

Release 1.1 is commit 6d194fe, signed off at the three levels from one ``make
signoff`` on a clean checkout, with ``signoff run --release`` passing on the
three configurations (run record *Release 1.1*). Take these views from ``make
handoff`` of that commit:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
   * - level to integrate
     - ``ufd_engine_eco2``, from build/handoff/ufd_engine_eco2/
   * - earlier levels
     - ``ufd_engine_eco`` (release 1.0) and ``ufd_engine``, from their own
       folders, unchanged
   * - outline, pins
     - 198.045 x 132.030 um, 218 signal pins as in section Pin order, VDD and
       VSS on M9; the same at every level
   * - timing at the ports
     - the Liberty views of section Hand-off views, with the constraints that
       they do not carry applied by the top. The port arcs of
       ``ufd_engine_eco2`` are within 0.8 ps of its flat timing.
   * - power and drop
     - 126.2 mW in the workload at TT, 2.25% on VDD and 1.60% on VSS from the
       bumps of section Power and bump map
   * - firmware
     - WINDOW_END bits 5:2 as in section Error causes
   * - open with the chip top
     - the sensor's signal and supply wiring in the keep-out, and the top's
       flat timing with the block's netlist and SPEF

Release 1.2: the derivative
---------------------------

Release 1.2 adds ``ufd_engine_dense``, the function of ``ufd_engine_eco2`` at
a smaller outline, for the next chip, whose array of 16 engines must shrink.
The current chip keeps taking ``ufd_engine_eco2``, which is unchanged: its
routed views hash-equal those of release 1.1. The derivative is laid out
afresh from the patched synthesis, so its cells, nets, scan order and timing
differ from ``ufd_engine_eco2``, while its ports, function and constraints are
the same.

.. list-table::
   :header-rows: 1

   * - item
     - ``ufd_engine_dense``
   * - outline
     - die 185.490 x 123.660 um (22,937.7 um2), core 2.16 um inside it
   * - keep-out
     - x 92.016 to 112.016 um, y 34.56 to 64.56 um: no cells and no wires
       below M5, open in the LEF abstract as at the other levels
   * - pins
     - 218 signal pins on the same edges and layers as in section Pin order:
       132 west between y 0 and 45.5 um and between 105.6 and 123.7 um, 66
       east, 18 south, 2 north. Their positions differ from the released
       outline's, and the pin order file of the hand-off gives them.
   * - bump map
     - the chip's 50 um grid of alternating VDD and VSS bumps at any offset
       to the block, with 16 um pads feeding the M9 straps wholly under them.
       The drop is signed off at the worst offset, where three whole pads of
       each net fall on the block.
   * - power and drop
     - 126 mW in the workload at TT, as at the released levels. At the worst
       offset of the bump grid the drop is 2.92% on VDD and 2.78% on VSS
       (run record Derivative of release 1.2). The chip's own drop above the
       bumps must fit in the 0.08% of the supply on VDD and 0.22% on VSS that
       this leaves of a 3% budget, so with the derivative the chip's grid
       needs its own share of the budget.
   * - scan
     - eight chains, chain 0 for the link clock with 20 flops and seven core
       chains of about 1,490 flops, stitched by location
   * - views
     - GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC by mode and
       pin order, from ``make handoff`` into build/handoff/ufd_engine_dense/,
       timed with the kit update's Liberty and extraction rules. The LEF
       leaves the keep-out open below M5, and the port arcs of the Liberty
       views are within 0.7 ps of the block's flat timing (release run of
       d7c6ebb).

Release 1.2 is signed off from commits 17062e2 (the four levels) and d7c6ebb
(the derivative again, without the kit update's banned filler), as
the run record *Release 1.2* records. Take the derivative's views from ``make
handoff`` of d7c6ebb or later.

Release 1.3: the speed grade
----------------------------

Release 1.3 adds ``ufd_engine_fast``, the function of ``ufd_engine_eco2`` at a
1.0 ns core clock, for a chip that waits for the decoder before its next
logical operation: a window's clusters are committed 2.16 us after its seal
instead of 2.7 us. It drops into ``ufd_engine_eco2``'s place in the current
chip. The released levels are unchanged: their routed views hash-equal those
of release 1.2.

What stays identical, and is checked by ``make dropin`` against
``ufd_engine_eco2``'s routed layout and hand-off views:

- the outline (198.045 x 132.030 um), the keep-out and its opening below M5;
- every signal pin's layer and place, and the pin order file;
- the M9 supply pins, and the M8 and M9 mesh;
- the metal over the keep-out: every shape there from M5 up is one of
  ``ufd_engine_eco2``'s, so the sensor wiring through its gaps stays valid.
  The level has less metal there (no signal crosses the keep-out, and no M7
  strap), never more;
- the mean register clock arrival of each clock within 10 ps at SS, TT and FF.
  The table gives the flow's figures on its own extraction, which the check
  compares; sign-off reads 247.0, 185.4 and 151.0 ps for ``core_clk`` against
  246.4, 181.2 and 144.6 ps for ``ufd_engine_eco2``.

.. list-table::
   :header-rows: 1

   * - item
     - ``ufd_engine_eco2``
     - ``ufd_engine_fast``
   * - core clock
     - 1.25 ns
     - 1.0 ns; link clock, scan and port budgets as released
   * - mean register arrival, ``core_clk``, SS / TT / FF
     - 244.5 / 179.7 / 143.3 ps
     - 246.3 / 184.6 / 150.2 ps
   * - mean register arrival, ``link_clk``, SS / TT / FF
     - 63.0 / 46.4 / 37.5 ps
     - 62.5 / 46.2 / 37.5 ps
   * - power in the workload, TT
     - 126.2 mW
     - 140.3 mW, of which 129.7 mW in the macros
   * - drop at the released bump map
     - 2.25% VDD, 1.60% VSS
     - 2.14% VDD, 1.54% VSS
   * - drop at the worst offset of the bump grid (information)
     - 3.39% VDD, 3.78% VSS
     - 3.22% VDD, 3.56% VSS
   * - constraints
     - constraints/func.sdc and shift.sdc
     - constraints/fast/func.sdc and shift.sdc: ``core_clk`` at 1,000 ps, and
       the reset and crossing bounds at 1,000 ps

What the chip must do:

- Re-time at 1 GHz. The port budgets count from the same mean arrival, so the
  chip's tree balance and its hold fixes at ``clu_*`` carry over within the
  arrival figures above, but every path of the chip into and out of the block
  has 250 ps less.
- Carry the higher supply current. At 1 GHz the block draws about 11% more of
  ``ufd_engine_eco2``'s current, mostly in the SRAMs' clock pins. Its drop at
  the released bump map is no higher than ``ufd_engine_eco2``'s, so the
  chip's share of a 3% budget above the bumps stays 0.75% on VDD and 1.40% on
  VSS, but the chip's own drop rises with the 16 engines' current, and the
  chip must recompute it. Nothing in this release says that only the clock
  changes.
- Use the level's own SDC. The hand-off SDC and Liberty views of
  ``ufd_engine_fast`` come from constraints/fast, whose Gray pointer and reset
  bounds are 1.0 ns.

The views are written by ``make handoff`` into build/handoff/ufd_engine_fast/:
GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC by mode and pin
order, timed with the kit update's Liberty and extraction rules.

Release 1.3 is signed off from commit ebd4ed3, as the run record *Release 1.3*
records. Take the speed grade's views from ``make handoff`` of that commit or
later; the port arcs of its Liberty views are within 0.7 ps of its flat timing.

Release 1.4: the power recovery
-------------------------------

Release 1.4 adds ``ufd_engine_lp``, the speed grade with the clock of each
SRAM and the read clock of each FIFO register file gated by the registers
that hold the macro's accesses. Its function, its 1.0 ns core clock, its
constraints and its ports are the speed grade's, and it drops into
``ufd_engine_eco2``'s place in the current chip as the speed grade does. The
released levels are unchanged: their routed views hash-equal those of release
1.3 (runs/release_1_3_hashes.txt).

``make dropin-lp`` checks the same items as for the speed grade against
``ufd_engine_eco2``'s routed layout and hand-off views: the outline, the
keep-out and its opening below M5, every signal pin's layer and place, the
pin order, the supply pins, the metal over the keep-out from M5 up (the level
keeps the released M7 straps, which cross the keep-out as eco2's do, and no
signal crosses it) and the mean register clock arrival within 10 ps at SS, TT
and FF.

.. list-table::
   :header-rows: 1

   * - item
     - ``ufd_engine_eco2``
     - ``ufd_engine_fast``
     - ``ufd_engine_lp``
   * - core clock
     - 1.25 ns
     - 1.0 ns
     - 1.0 ns
   * - mean register arrival, ``core_clk``, SS / TT / FF (flow)
     - 244.5 / 179.7 / 143.3 ps
     - 246.3 / 184.6 / 150.2 ps
     - 245.0 / 183.3 / 148.8 ps
   * - mean register arrival, ``link_clk``, SS / TT / FF (flow)
     - 63.0 / 46.4 / 37.5 ps
     - 62.5 / 46.2 / 37.5 ps
     - 63.2 / 46.6 / 37.7 ps
   * - power over the workload, TT
     - 126.2 mW
     - 140.3 mW
     - 81.8 mW
   * - supply current over the workload, at 0.7 V
     - 180 mA
     - 200 mA
     - 117 mA
   * - power over the busy interval (seal to WINDOW_END), TT
     - not run
     - not run
     - 92.2 mW
   * - supply current over the busy interval, at 0.7 V
     -
     -
     - 132 mA
   * - drop at the released bump map, over the workload
     - 2.25% VDD, 1.60% VSS
     - 2.14% VDD, 1.54% VSS
     - 1.44% VDD, 1.06% VSS
   * - drop at the released bump map, over the busy interval
     -
     -
     - 1.65% VDD, 1.14% VSS
   * - constraints
     - constraints/func.sdc and shift.sdc
     - constraints/fast
     - constraints/fast

For the grid, the busy interval is the figure that counts: about 2.15 us of
each 16 us window, in which the 16 engines of the chip, fed by one round
clock, seal together and draw their peak current at once. Over the whole
workload the block draws less than in that interval, and a drop taken from
the mean would hide the busy one.

What the chip must do:

- Re-time at 1 GHz, as for the speed grade. The port budgets count from the
  same mean arrival, within the figures above.
- Take its own share of the drop from the busy current. The block's drop
  over the busy interval, 1.65% on VDD and 1.14% on VSS, leaves the chip
  1.35% and 1.86% of a 3% budget above the bumps, against 0.75%
  and 1.40% for ``ufd_engine_eco2``. The 16 engines draw about 2.1 A
  together in the busy interval, against about 2.9 A for ``ufd_engine_eco2``
  and 3.2 A for the speed grade over their workloads.
- Use the speed grade's SDC (constraints/fast), which the level's hand-off
  SDC and Liberty views are written from.

The views are written by ``make handoff`` into build/handoff/ufd_engine_lp/:
GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC by mode and pin
order, timed with the kit update's Liberty and extraction rules; their port
arcs are within 0.5 ps of the block's flat timing. Release 1.4 is signed off
from commit d3e3bac, as the run record *Release 1.4* records.

Release 1.5: the spare-cell fabric and the idle beat
----------------------------------------------------

Release 1.5 adds two levels. ``ufd_engine_spare`` is the power recovery laid
out anew with 54 groups of spare cells, and ``ufd_engine_metal`` is the first
change taken on it as a metal-only ECO: idle beats on the link. Both keep the
power recovery's function (the second with the idle beat), its 1.0 ns core
clock, constraints (constraints/fast), ports, outline, keep-out and pin
places, and both drop into ``ufd_engine_eco2``'s place as it does. The six
released levels are unchanged: their routed views hash-equal those of
release 1.4 (runs/release_1_4_hashes.txt).

What the fabric offers
~~~~~~~~~~~~~~~~~~~~~~

A fix found after the base masks of ``ufd_engine_spare`` can be made by
changing the metal above the cells alone. Every logic cell lies within 17.5 um
of a group (16.6 um measured), and within 30 um of a group with LVT copies
(27.3 um measured). A group holds two inverters, two NAND2, two NOR2, an
AOI21, an OAI21, an XOR2, a BUFx8 and a scan flop on the ungated ``core_clk``,
with tie cells for both levels; every other group has LVT copies of the
gates. A change that needs more than a group can give, a clock other than
``core_clk``, or a cell type that the groups lack needs new base masks. The
spare flops sit in chains 1 to 7, so the chip's scan patterns must shift
through them as through any flop.

What the idle beat changes at the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``ufd_engine_metal`` a beat of kind ``4'hF`` is an idle beat (Interface of
ufd_engine, section Idle beats). The chip's link may fill its gaps with idle
beats while ``syn_valid`` stays high. The block takes them by the handshake
and drops them at the FIFO's write port, so they take no FIFO entry, change no
packet and set no flag, and ``syn_ready`` behaves as if ``syn_valid`` had been
low. At every other level, ``4'hF`` stays an unknown kind that cuts a packet
and sets the error flag: a link that sends idle beats must only feed
``ufd_engine_metal``. Kinds ``4'hB`` to ``4'hE`` stay unknown at every level.

.. list-table::
   :header-rows: 1

   * - item
     - ``ufd_engine_lp``
     - ``ufd_engine_spare``
     - ``ufd_engine_metal``
   * - mean register arrival, ``core_clk``, SS / TT / FF (flow)
     - 245.0 / 183.3 / 148.8 ps
     - 246.3 / 184.3 / 149.6 ps
     - 246.3 / 184.3 / 149.6 ps
   * - mean register arrival, ``link_clk``, SS / TT / FF (flow)
     - 63.2 / 46.6 / 37.7 ps
     - 64.0 / 47.1 / 38.1 ps
     - 64.0 / 47.1 / 38.1 ps
   * - power over the workload, TT
     - 81.8 mW
     - 81.5 mW
     - 81.5 mW
   * - drop at the released bump map, over the workload
     - 1.44% VDD, 1.06% VSS
     - 1.54% VDD, 1.06% VSS
     - 1.54% VDD, 1.06% VSS
   * - power over the busy interval (seal to WINDOW_END), TT
     - 92.2 mW
     - 91.8 mW
     - 91.8 mW
   * - drop at the released bump map, over the busy interval
     - 1.65% VDD, 1.14% VSS
     - 1.74% VDD, 1.16% VSS
     - 1.74% VDD, 1.16% VSS
   * - idle beats (``4'hF``)
     - unknown kind, error flag
     - unknown kind, error flag
     - dropped at the FIFO

The power recovery's drop at the worst offset of the chip's bump grid
(``make lp-ir-worst``, offset (40.5, 24.5) um, whole pads only) is 2.21% on
VDD and 2.43% on VSS over the workload, against 3.22% and 3.56% for the speed
grade and 3.39% and 3.78% for ``ufd_engine_eco2`` at the same rule.

The views of both levels are written by ``make handoff`` into
build/handoff/ufd_engine_spare/ and build/handoff/ufd_engine_metal/, as for
the power recovery, and their port arcs are within 0.5 ps of the block's flat
timing. Release 1.5 is signed off from commit 31a070e, as the run record
*Release 1.5* records.

Release 1.7: two RTL mends, every level laid out again
------------------------------------------------------

Release 1.7 mends two faults of the RTL (Verification of ufd_engine, section
Release 1.7) and lays every level out again from its synthesis. What the chip
sees:

- Function: a row that misses its home class now waits for the sealed windows
  before it goes to another class, as Interface of ufd_engine, section Spatial
  index capacity, states. The stored and dropped rows no longer depend on
  when a WINDOW_END is taken, so a window that follows one held back by
  ``clu_ready`` can keep rows that release 1.6 dropped. A lane no longer
  overruns its candidate queue. No other record changes.
- Pins and pin order: unchanged at every level on the released outline, from
  the pin table of the released layout. The derivative places its own pins,
  as before, and its pin order file gives them.
- Outline, keep-out, macro places and supply pins: unchanged.
- Clock arrival: the frozen design's tree is new and aimed at release 1.6's
  arrival behind a buffer just inside the ``core_clk`` pin, so
  ``ufd_engine_eco2``'s mean register arrival of ``core_clk`` comes 4.7 ps
  later at SS, 8.0 ps at TT and 9.9 ps at FF, and the four 1 GHz levels
  follow it within 10 ps. The chip's tree and hold fixing at the
  ports must be checked against these figures, the flow's clock summaries of
  the release run of 78d317e:

.. list-table::
   :header-rows: 1

   * - level
     - ``core_clk``, SS / TT / FF (flow)
     - ``link_clk``, SS / TT / FF (flow)
   * - ``ufd_engine_eco2``, release 1.6
     - 244.5 / 179.7 / 143.3 ps
     - 63.0 / 46.4 / 37.5 ps
   * - ``ufd_engine_eco2``
     - 249.2 / 187.7 / 153.2 ps
     - 63.9 / 47.3 / 38.3 ps
   * - ``ufd_engine_fast``
     - 244.9 / 183.6 / 149.6 ps
     - 64.0 / 47.2 / 38.2 ps
   * - ``ufd_engine_lp``
     - 240.7 / 180.1 / 146.2 ps
     - 65.7 / 48.3 / 39.0 ps
   * - ``ufd_engine_spare``, ``ufd_engine_metal``
     - 246.0 / 184.0 / 149.3 ps
     - 64.4 / 47.4 / 38.4 ps

The timing, power and drop of each level on its new layout are in the README's
table of targets, from the release run of release 1.7.
