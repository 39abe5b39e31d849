Closure of the layout, timing-view and verification findings
==============================================================

The signed-off layout of b871c6a had eight findings against it: macros back to
back too close for their obstruction rule, no worst paths on record, a thin
hold margin at the SRAM inputs, five mutant survivors that only cost cycles, an
abstract that closed the sensor keep-out, Liberty views with unchecked traps, a
drop figure without its basis, and a readiness check that skipped fill. Each
was fixed at its cause, the layout was taken again from the macro stage (the
whole flow runs in about four minutes), and the result was signed off again.

The closure run is the working tree at commit 4a6dec0: ``make gds``, then
``signoff run signoff/ufd_engine.toml -j 6 --record`` (signoff 1.6d, 14 min)
and ``make own-checks``. It gave SIGNOFF PASS with 28 checks passed, and the
own checks passed. The verdict lines are in ``closure_signoff.txt`` and the
worst paths in ``closure_paths.txt``, beside this note. "Before" is the
sign-off pass of b871c6a (run record *Sign-off pass of the frozen design*) unless a row says otherwise.

Two runs on the way failed and are kept here. The first layout with the
routed hold repair used the layout tool's plain hold repair, which also pads
ends that already meet the margin: it added 1,925 hold buffers where 491 were
needed. The hold repairs now go through a hook of the tool (tools/) that pads
only the ends under the margin. The sign-off run on the next layout failed
``electrical``: nine pins of the scan enable tree had 0.344 ns of slew against
the limit of 0.32 ns at SS, in both modes. The functional constraints hold
``scan_en`` at 0, so the flow's slew repair never saw that tree. The repair
stage and the routed repair now run the slew and capacitance repair once
more with the case value lifted, and the closure run passed ``electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (b871c6a)
     - closure run
   * - setup slack, func, SS
     - +231 ps
     - +196.7 ps
   * - hold slack, FF, both modes
     - +10.0 ps
     - +16.1 ps
   * - hold slack, SS
     - +41.9 ps
     - +43.7 ps
   * - placed cells, cell area
     - 48,753, 7,027 um2
     - 49,188, 7,054 um2
   * - utilization (cells, taps and macros over the core)
     - 60.2%
     - 60.3%
   * - router markers on the final database
     - 8 (M4, between macros)
     - 0
   * - static drop VDD / VSS
     - 2.28% / 1.61%
     - 2.24% / 1.60%
   * - power in the workload, TT
     - 126.2 mW
     - 126.2 mW (117.9 mW in the macros)
   * - mutants caught, all modules / control
     - 28 of 30 / 15 of 20
     - 29 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.6% / 99.0%
     - 99.6% / 99.0%

Setup lost 34 ps at SS. The worst path is still in a growth lane (see 2
below), and the 491 hold buffers and the new macro gaps moved its cells; the
flow's own figure moved from +222.5 ps to +182.8 ps at the same step.

1. Macro spacing
----------------

The macros' obstructions cover their whole outline on M1 to M4, and the
technology LEF asks 0.072 um between two wide M4 shapes. The macro stage put
each macro at the previous one's edge rounded up to the site grid, which left
0.03 to 0.06 um between backs, and the router's check listed eight M4 spacing
markers there (seven in the rows, one between the stacked FIFO register files).
Backs now stand at least 0.072 um apart, rounded up to the 0.108 um grid
(0.142 to 0.172 um in the rows), and the FIFO register files 0.080 um apart
on the M4 track pitch. The rule and the gaps are in the floorplan section of
the specification.

.. list-table::
   :header-rows: 1

   * - router's check
     - before
     - closure run
   * - detailed route, markers (on signal nets)
     - 8 (0)
     - 0 (0)
   * - after the routed repair (final database)
     - no such stage
     - 0 (0)

2. Worst paths on record
------------------------

``closure_paths.txt`` holds the worst setup path of each clock in func and in
shift at SS, and the worst hold path of each clock at FF and at SS.

- func, SS, core_clk, +196.7 ps. Logic depth in growth lane 2: the walk
  context register drives 24 loads (103 ps of slew at its output) into the
  distance arithmetic, a ripple of eight FAx1 carries and 17 stages, 0.97 ns
  of data. The capture clock arrives 38 ps before the launch clock (23 ps of
  that back as pessimism removal). The logic is 99.98% RVT and LVT, so the
  next step is threshold: LVT for this cone, and a register copy for the walk
  context, before any change to the RTL's adder.
- func, SS, link_clk, +1,110 ps. The ``syn_valid`` input to ``syn_ready``:
  1.4 ns of the budget outside, then 13 small gates (0.54 ns). The port budget
  sets it, and it has a cycle to spare.
- shift, SS: the same two paths at 10 ns, +8,947 ps (core_clk) and +7,910 ps
  (link_clk). The bound between the clocks (``path delay`` group, 1.25 ns)
  is the tightest check of shift mode at +1,067 ps.
- hold, FF, core_clk, +16.1 ps, the worst hold of the run. A scan path: the QN
  of a union-find entry register straight into the scan input of a
  ``find_pass`` register, with no gate between. The capture clock arrives
  21 ps later, from another branch of the tree. The next gain would come from
  ordering the chains so that neighbours share a leaf buffer, or from the hold
  repair with its margin on scan inputs alone.
- hold, FF, link_clk, +17.7 ps. The first to the second stage of the reset
  handshake synchronizer, one inverter between them, 6 ps of skew.
- hold, SS: +47.7 ps at core_clk (a lane register into the union writer's
  scan input) and +43.7 ps at link_clk. SS holds no risk.

3. Hold margin at the SRAM inputs
---------------------------------

The flow repairs hold at FF to 15 ps on estimated wires, with 8 ps more at
the macros' clock pins, and sign-off read +10.0 ps on an SRAM write-data
input. The closure layout shows where the margin goes: the estimate at the
end of the global-route stage gives +15.0 ps at FF, and extraction of the
routed database gives +11.0 ps, worst at the spatial index's read and write
holding registers and the SRAM inputs beside them. Sign-off's extraction takes
about 2 ps more. A new stage after detailed routing (flow/15_route_repair.tcl)
extracts the routed database, reads the SPEF at each corner on its own, and
repairs hold to 18 ps. The fill comes out before the repair and goes back
under its own names where no new cell stands, and only the nets of the new
cells are routed again.

.. list-table::
   :header-rows: 1

   * - FF hold, core_clk
     - figure
   * - end of global route (estimate)
     - +15.0 ps
   * - routed, extracted, before the repair
     - +11.0 ps, 480 ends under 18 ps
   * - after the repair, flow's extraction
     - +18.0 ps (491 hold buffers, 2 cells resized, 986 nets routed again)
   * - sign-off, closure run
     - +16.1 ps (worst now a scan path, see 2; no SRAM pin is among the five
       worst core_clk ends of the report)

The target of at least 15 ps at FF is met. The fakeram views are typical
only, so hold at the SRAM inputs stays an estimate.

4. Mutant survivors
-------------------

Interface of ufd_engine now has a section Cycle bounds: four small windows
whose seal-to-WINDOW_END time follows from the seal, query, slot, find-hop and
record figures of the specification, checked from the ports by the new
latency case. The bench has at most twelve runs, so the two review runs
became one case, ``review``. With the same draw, the mutation check catches
29 of 30 (96.7%) and 16 of 20 (80%), where it caught 28 and 15.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - closure run
   * - 29 (lane 1 lower row bound)
     - survivor, cycles only
     - caught: 3,406 cycles against the bound of 3,155 (design 3,092)
   * - 100 (find engine 0 free only when idle)
     - survivor, cycles only
     - caught: 2,439 cycles against the bound of 2,406 (design 2,200), a
       thin margin of 33 cycles
   * - 95 (lane 2 takes a defect only with its second context free)
     - survivor
     - survivor: up to +126 cycles in a window (4.5%), which no stated rate
       bounds
   * - 107 (arbiter turn)
     - survivor
     - survivor: at most 5 cycles either way, order only
   * - 111 (write token reloaded every cycle)
     - survivor
     - survivor: at most +8 cycles, and the specification states no rate for
       those writes

Mutants 25 and 99 keep their written reasons. Doc/verification.rst gives the
measurements of each.

5. Keep-out in the abstract
---------------------------

The hand-off LEF had solid M1 to M4 obstruction over the keep-out, 600 um2 on
each layer, copied from the floorplan's routing blockage, and the writer's
growth of shapes closed the gaps between the wires above it. The hand-off now
takes the blockage out of the loaded database, cuts the keep-out out of the
grown abstract, and puts in the exact shapes from M5 up. The abstract check
(scripts/check_abstract.py, run by ``make handoff``) failed the old LEF with 9
faults and passes both levels' LEFs. It fails on its bad case in tests/cases,
with all 11 breaks named.

6. Timing views
---------------

Each corner's Liberty is written in a session of its own from an SDC without
``set_driving_cell``. ``make handoff-timing`` compares a ``syn_`` setup, a
``clu_`` clock-to-output (max and min) and ``clu_ready`` hold of each view with
flat timing at that corner. On the closure layout every view lies within
0.9 ps of flat timing, and the FF view has its own clock-to-output (303 ps
against 599 ps at SS). A view written with the driving cells in came out the
same as one without, so the 25 ps trap did not show with this tool version.
The integration notes give the table for both levels and the constraints that
the views do not carry.

7. IR drop basis
----------------

Sign-off adds the locked 3 mW to each macro on top of the macro's own Liberty
power, 117.9 mW for the 22 macros (5.4 mW each). That is stricter than the
specification's 3 mW per macro. On that basis the closure run measured 2.24%
(15.7 mV) on VDD and 1.60% (11.2 mV) on VSS. The bump model that the feed
points assume is now a requirement on the chip's bump map in the integration
notes.

8. Kit readiness counts
-----------------------

The readiness check counted only cells with a timing view, so it reported 0
banned cells while fill could still hold the one-site SLVT filler. It now
counts every instance and gives logic and fill apart, against the list that
``make kit-update`` writes (130 cells, fill and decap included).

.. list-table::
   :header-rows: 1

   * - readiness check
     - before (b871c6a)
     - closure layout
   * - instances counted
     - 50,014 (logic only)
     - 124,146: 49,188 logic, 69,218 fill and decap, 5,740 taps
   * - banned instances
     - 0
     - 3, all FILLERxp5_ASAP7_75t_SL (0 logic)
   * - setup at SS with the update's rules
     - +202.7 ps
     - +172.2 ps (nominal +182.8 ps, flow's extraction)

Not checked
-----------

- Hold at the SRAM pins rests on typical-only views with a 10% derate.
- The bench's bound check fails on ``bad_latency`` in ``make
  test-bench-bounds``, which runs the RTL in the team's simulator, not in
  sign-off's Verilator build.
- The closure run's slack figures come from sign-off's own extraction with
  one rule set for SS and FF.
