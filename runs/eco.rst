Kit-update ECO, ufd_engine_eco
==============================

The kit update bans every smallest-drive SLVT cell and every SLVT sequential
cell, and raises M1 to M5 capacitance by 10% in the layer RC and in the
extraction rules. It was taken as an ECO on the signed-off database of the
closure run (run record *Closure of the layout, timing-view and verification findings*). ``make kit-update`` wrote the update's views,
``make eco`` ran flow/eco_kit_update.tcl on build/final/ufd_engine.odb, and
``signoff run signoff/ufd_engine_eco.toml -j 4`` judged the result on the
working tree at commit bea1ed7 (signoff 1.6d, 24 min). Every check passed
but ``record``, since runs/signoff.csv had no row for ``ufd_engine_eco`` yet
(29 passed). The ECO's own measures and the own checks on the ECO database
passed. The release run (run record *Release 1.0*) signs both levels off with
``--record`` from one ``make signoff`` on a clean checkout.

The update
----------

``make kit-update`` read the installed kit and banned 130 cells by the rule in
Specification of ufd_engine, section Kit update readiness: 33 single-bit and 9
multi-bit sequential cells, the lowest drive of 85 name families, and 3 fill
and decap cells (``FILLERxp5``, ``DECAPx1``, ``DECAPx2b``). It marked the 127
of them that have a timing view dont_use in the SS, TT and FF Liberty, raised
the ``set_layer_rc`` capacitance of M1 to M5 (M2 0.1845 to 0.2030 fF/um) and
the coupling and fringe columns of every M1 to M5 table of the extraction
rules.

The frozen flow had barred the same 118 logic cells from synthesis and every
repair since the first synthesis, so the search found no banned logic cell.
It found three one-site SLVT fillers, which the fill step places only between
SLVT cells and which the update bans:

.. list-table::
   :header-rows: 1

   * - instance
     - position (um)
     - was
     - became
   * - FILLER_288_1344
     - 74.736, 79.920
     - FILLERxp5_ASAP7_75t_SL
     - FILLERxp5_ASAP7_75t_L
   * - FILLER_289_1314
     - 73.116, 80.190
     - FILLERxp5_ASAP7_75t_SL
     - FILLERxp5_ASAP7_75t_L
   * - FILLER_306_1015
     - 56.970, 84.780
     - FILLERxp5_ASAP7_75t_SL
     - FILLERxp5_ASAP7_75t_L

Each took its LVT twin, of the same footprint, so nothing moved and no wire
changed. The kit's DRC deck has no width or spacing rule for the threshold
layers, only that they must not overlap, so the one-site LVT implant between
an SLVT and an RVT cell is legal.

Timing on the new RC
--------------------

The script timed the signed-off database with the update's Liberty and an
extraction by the update's rules, each corner reading the SPEF on its own, and
timed shift mode in a session of its own. Nothing missed the flow's aims
(setup 0, hold 15 ps at FF), so no repair ran, and the detailed router, run
on the unchanged routes, left no marker. The flow's own extraction gave, in ps:

.. list-table::
   :header-rows: 1

   * - corner, clock
     - setup, kit
     - setup, update
     - hold, kit
     - hold, update
   * - SS, core_clk
     - +182.8
     - +172.2
     - +48.2
     - +48.1
   * - SS, link_clk
     - +1,099.2
     - +1,092.2
     - +45.3
     - +46.0
   * - FF, core_clk
     - +492.4
     - +488.3
     - +18.0
     - +18.2
   * - FF, link_clk
     - +1,411.3
     - +1,408.4
     - +18.4
     - +18.7

In shift mode the update left every figure as it was at TT and FF, and gave
+8,922 ps (core_clk) and +7,892 ps (link_clk) of setup at SS. Since the
swaps changed no timed cell, the ECO database times exactly as the signed-off
one on the new RC. Sign-off's own extraction reads 6.7 ps less setup at SS
than on the kit's rules (+190.0 against +196.7 ps) and 0.8 ps more hold at FF.

Sign-off of the ECO
-------------------

signoff/ufd_engine_eco.toml includes the locked limits of ``ufd_engine_eco``
(equal to those of ``ufd_engine``, the outline goal included), times SS, TT
and FF with the update's Liberty and extraction rules, and freezes ports,
pins, pin order, outline, logic and the clock tree against the signed-off
DEF. No ``except`` entry was needed. The frozen check's figures count no fill,
so the three swapped fillers do not show in them.

.. list-table::
   :header-rows: 1

   * - figure
     - ufd_engine (closure run, kit)
     - ufd_engine_eco (update)
   * - setup slack, func, SS
     - +196.7 ps
     - +190.0 ps
   * - hold slack, FF, both modes
     - +16.1 ps
     - +16.9 ps
   * - hold slack, SS
     - +43.7 ps
     - +44.3 ps
   * - static drop VDD / VSS
     - 2.24% / 1.60%
     - 2.25% / 1.60%
   * - power in the workload, TT
     - 126.2 mW
     - 126.2 mW
   * - frozen: cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0 (no net routed again)

The ECO's measures
------------------

.. list-table::
   :header-rows: 1

   * - measure
     - limit
     - ECO
   * - banned instances left, fill, decap and taps included
     - none
     - 0
   * - standard cells changed or moved, over the signed-off 124,146
     - under 6%
     - 3 (0.00%): 0 added, 0 removed, 3 swapped, 0 moved
   * - the same without fill and taps, over 49,188
     - under 6%
     - 0 (0.00%)
   * - SRAMs and register files at their signed-off place and orientation
     - all 22
     - 22

The own checks ran on the ECO database with the update's views (``make
own-checks LEVEL=ufd_engine_eco``): scan shift through all eight chains, the
four-state run, kit readiness (0 banned instances), keep-out and pins, and the
clock report at SS and FF. All passed.

What this ECO did not exercise
------------------------------

The frozen flow kept the banned cells out from the start, so the repair,
legalization and incremental routing steps of the script ran on an empty
change list. They are the same steps as the routed hold repair of the frozen
flow (flow/routed_eco.tcl), which added 491 buffers and routed 986 nets again
in the closure run, and so were run there, not here.
