Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainties. Placed figures use ideal
clocks and placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / link (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - first synthesis and lane choice
     - c2d4caa
     - synthesis
     - estimate +1
     - 0
     - not timed
     - n/a
     - n/a
     - 42,390
     - 5,677 (plus 7,682 macros)
     - first_synthesis.rst
   * - first placement (CI flow)
     - 2a1720c
     - detailed placement
     - +224 / +1,099
     - 0
     - not timed
     - not routed
     - not run
     - 46,814
     - 6,791
     - first_placement.rst
   * - first full sign-off
     - 2a1720c and the routing stages
     - GDS, sign-off
     - +208 / +1,244
     - 0
     - +7.1 (FF)
     - 4 edges by one track
     - 0 beyond stock rules
     - 50,014
     - 7,086
     - first_full_pass.rst
   * - power grid rework
     - b871c6a
     - GDS, sign-off power, ir, routing, drc, lvs, grid, slack
     - +231 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0 beyond stock rules
     - 48,747
     - 7,030
     - power_grid.rst
   * - sign-off pass, clean clone
     - b871c6a
     - GDS, full sign-off (PASS)
     - +231 / +1,139 (link from the flow's own extraction)
     - 0
     - +10.0 (FF)
     - 0
     - 0 beyond stock rules
     - 48,753
     - 7,027
     - signoff_pass.rst
   * - closure: macro spacing, routed hold repair, scan enable slew
     - 4a6dec0
     - GDS, full sign-off (PASS)
     - +196.7 / +1,110
     - 0
     - +16.1 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,188
     - 7,054
     - closure.rst
   * - kit-update ECO, ufd_engine_eco
     - bea1ed7
     - ECO GDS, full sign-off (all passed but record, no row yet)
     - +190.0 / +1,110 (update's Liberty and rules)
     - 0
     - +16.9 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,188 (3 fillers swapped)
     - 7,054
     - eco.rst
   * - release 1.0, ufd_engine (make signoff on a clean checkout, then --release)
     - a165802
     - GDS, full sign-off (PASS), release (PASS)
     - +196.7 / +1,110
     - 0
     - +16.1 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,188
     - 7,054
     - release.rst
   * - release 1.0, ufd_engine_eco (the same run)
     - a165802
     - ECO GDS, full sign-off (PASS), release (PASS)
     - +190.0 / +1,110 (update's Liberty and rules)
     - 0
     - +16.9 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,188 (3 fillers swapped)
     - 7,054
     - release.rst
   * - error-cause ECO, ufd_engine_eco2
     - b20cf17
     - ECO GDS, full sign-off (all passed but record, no row yet)
     - +135.4 / not reported apart, unchanged in the flow (update's Liberty
       and rules)
     - 0
     - +16.7 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,261 (98 added, 25 removed, 2 resized)
     - 7,065
     - eco2.rst
   * - release 1.1, ufd_engine (make signoff on a clean checkout, then --release)
     - 6d194fe
     - GDS, full sign-off (PASS), release (PASS)
     - +196.7 / +1,110
     - 0
     - +16.1 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,188
     - 7,054
     - release_1_1.rst
   * - release 1.1, ufd_engine_eco (the same run)
     - 6d194fe
     - ECO GDS, full sign-off (PASS), release (PASS)
     - +190.0 / +1,110 (update's Liberty and rules)
     - 0
     - +16.9 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,188 (3 fillers swapped)
     - 7,054
     - release_1_1.rst
   * - release 1.1, ufd_engine_eco2 (the same run)
     - 6d194fe
     - ECO GDS, full sign-off (PASS), release (PASS)
     - +135.4 / not reported apart, unchanged in the flow (update's Liberty
       and rules)
     - 0
     - +16.7 (FF)
     - 0
     - 0 beyond stock rules, 0 router markers
     - 49,261 (98 added, 25 removed, 2 resized)
     - 7,065
     - release_1_1.rst
   * - worst bump offset, ufd_engine_eco2 (sign-off ir only, four offsets
       and pad rules)
     - 4632723 and 5d0a405, on the layout of release 1.1
     - ir at the worst offset (40.5, 24.5): FAIL, 3.39% VDD / 3.78% VSS
       from whole pads only; 1.96% / 2.40% with partial pads; net swap
       1.91% / 2.29%
     - not timed
     - not timed
     - not timed
     - layout unchanged
     - not run
     - 49,261
     - 7,065
     - bump_offsets.rst
   * - derivative, first floorplan trial (trial 1)
     - uncommitted, before f6af59e
     - global route
     - +134.5 / not recorded
     - 0
     - +41.4 (SS)
     - 2 cells
     - not routed
     - not recorded
     - 6,901 placed
     - dense.rst
   * - derivative, trial 9: placer aims at 90% of routing capacity
     - f6af59e
     - sign-off (all but record)
     - +186.9 / not recorded
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - 49,745
     - 7,091
     - dense.rst
   * - derivative, worst bump offset on trial 9's grid
     - f6af59e
     - sign-off ir only
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 49,745
     - 7,091
     - dense.rst
   * - derivative, final layout: M7 straps four times denser, clock port buffer
     - 17062e2
     - routed; sign-off ir, drc, routing
     - +173.2 / not recorded (flow)
     - 0
     - +18.0 (FF, flow)
     - 3 cells
     - 0
     - 50,540
     - 7,214
     - dense.rst
   * - release 1.2: make signoff of the four levels, then the derivative again
     - 17062e2, d7c6ebb
     - sign-off, --release
     - +197.1 / not recorded (derivative)
     - 0
     - +15.0 (FF, derivative)
     - 3 cells (derivative)
     - 0
     - 50,540 (derivative)
     - 7,214
     - release_1_2.rst
   * - speed grade: first placement, before repair
     - d1f7153
     - scan stitch (global placement)
     - -83.1 / not recorded
     - not recorded
     - not timed
     - not routed
     - not run
     - 47,499 after placement's repair
     - 6,865 after placement's repair
     - fast.rst
   * - speed grade: 18 floorplan, grid and clock trials
     - bf8c1e0 to d1f7153
     - global route, 8 routed
     - +42.9 to +92.3 (global route)
     - 0
     - +15.0 (FF, flow)
     - 0 to 13 cells
     - 0 where routed
     - 50,474 to 51,135 where routed
     - 7,141 to 7,226 where routed
     - fast.rst
   * - speed grade: routed layout, sign-off without the record
     - d1f7153
     - routed; sign-off of every check
     - +83.0 / not recorded
     - 0
     - +16.1 (FF)
     - 3 cells
     - 0
     - 51,070
     - 7,191
     - fast.rst
   * - release 1.3: make signoff of the five levels, --release on each
     - ebd4ed3
     - sign-off, --release
     - +83.0 / not recorded (speed grade, at 1.0 ns)
     - 0
     - +16.1 (FF, speed grade)
     - 3 cells (speed grade), 0 (ufd_engine)
     - 0
     - 51,070 (speed grade)
     - 7,191
     - release_1_3.rst
   * - power recovery: first layout (trial 1), sign-off power and ir only
     - c232fb4, before the placement settings
     - routed; sign-off power, ir
     - +105.8 / +1,060 (flow)
     - 0
     - +17.9 (FF, flow)
     - 4 cells
     - 0
     - 50,488
     - 7,162
     - lp.rst
   * - power recovery: placement trials A to F
     - c232fb4
     - global route
     - +52.8 to +91.2 (global route)
     - 0
     - not judged
     - 0 to 3 cells
     - not routed
     - not routed
     - not routed
     - lp.rst
   * - power recovery: trial E, sign-off without the record
     - c232fb4
     - routed; sign-off of every check, busy interval
     - +95.3 / not recorded
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 50,179
     - 7,189
     - lp.rst
   * - power recovery: clock trials G to M
     - c232fb4 to d3e3bac
     - routed, sign-off slack and clocks for L and M
     - +48.4 to +92.7
     - 0
     - +16.6 (FF, sign-off, M)
     - 0 or 1 cell
     - 0
     - 50,789 (M)
     - 7,185 (M)
     - lp.rst
   * - release 1.4: make signoff of the six levels, --release on each
     - d3e3bac
     - sign-off, busy interval, --release
     - +92.7 / not recorded (power recovery, at 1.0 ns)
     - 0
     - +16.6 (FF, power recovery)
     - 0 (power recovery)
     - 0
     - 50,789 (power recovery)
     - 7,185
     - release_1_4.rst
   * - fabric: first layout, xp5 gates, spaced groups
     - 1a2ddbf
     - routed
     - +56.9 / +1,083 (flow)
     - 0
     - +19.5 (FF, flow)
     - 1 cell
     - 0
     - 51,726
     - 7,280
     - spare.rst
   * - fabric: x1 gates, placement trials A to F
     - 1a2ddbf to f0bf12b
     - global route, the x1 layout routed
     - +45.9 to +117.3 (global route)
     - 0
     - not judged
     - 0 to 2 cells
     - 0 where routed
     - 52,323 where routed
     - 7,375 where routed
     - spare.rst
   * - fabric: abutting groups, aim 80%, sign-off without the record
     - f0bf12b
     - routed; sign-off of every check
     - +83.1 / not recorded
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 52,121
     - 7,287
     - spare.rst
   * - metal-only ECO on the fabric, sign-off without the record
     - 08edd1a
     - ECO routed; sign-off of every check, frozen
     - +83.1 (sign-off) / +691.4 (flow)
     - 0
     - +15.5 (FF)
     - the base's
     - 0
     - 52,121
     - 7,287
     - metal.rst
   * - release 1.5: make signoff of the eight levels, --release on each
     - 31a070e
     - sign-off, busy intervals, --release
     - +83.1 / not recorded (fabric and ECO, at 1.0 ns)
     - 0
     - +15.5 (FF, fabric and ECO)
     - 0 (fabric)
     - 0
     - 52,121 (fabric and ECO)
     - 7,287
     - release_1_5.rst
   * - mutant draws of release 1.5's bench, 4 sets at 7 seeds
     - 249a463
     - function (mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - draws.rst
   * - CI with the bench of release 1.6, alone
     - f608501
     - placement, early sign-off, function of 3 sets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - mutant draws of release 1.6's bench, 4 sets at 7 seeds
     - f608501
     - function (mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - draws.rst
   * - release 1.6: make signoff of the eight levels, --release on each
     - f608501
     - sign-off, busy intervals, --release
     - +83.1 / not recorded (fabric and ECO, at 1.0 ns)
     - 0
     - +15.5 (FF, fabric and ECO)
     - 0 (fabric)
     - 0
     - 52,121 (fabric and ECO)
     - 7,287
     - release_1_6.rst
   * - release 1.7: first layout of the mended RTL, clean checkout (stopped)
     - ed4707a
     - sign-off of three levels, own checks
     - +92.6 (fabric, at 1.0 ns) / not recorded
     - 0
     - +16.1 (FF, fabric)
     - 0
     - 0
     - 52,378 (fabric)
     - 7,355
     - release_1_7.rst
   * - release 1.7: make signoff, clean checkout (stopped before its end)
     - 63b212f
     - sign-off of seven levels, --release of two
     - +76.6 / not recorded (speed grade, at 1.0 ns)
     - 0
     - +15.4 (FF, derivative)
     - not recorded
     - 0
     - 50,770 (speed grade)
     - not recorded
     - release_1_7.rst
   * - release 1.7: port buffer and arrival aim of the frozen design, development build
     - d21f20e
     - layout of ufd_engine, eco, eco2 and the speed grade; clock report
     - +164.0 (frozen design, flow's report) / not recorded
     - 0
     - +17.5 (FF, flow's report)
     - not recorded
     - not run
     - 50,078
     - 7,101.9
     - release_1_7.rst
   * - release 1.7: release run, stopped after the kit update's ECO failed routing
     - 2c9708b
     - sign-off of the fabric, the ECO and the kit update's ECO
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 3 router markers (M2, inherited from the frozen design)
     - 50,078 (frozen design)
     - 7,101.9
     - release_1_7.rst
   * - release 1.7: release run, electrical missed at the error-cause ECO
     - 093ac41
     - sign-off of eight levels, --record and --release
     - +183.4 (frozen design) / not recorded
     - 0
     - +15.2 (FF, frozen design)
     - 3 gcell edges one track over the reserve, all with free tracks (frozen design)
     - 0
     - 50,078 (frozen design)
     - 7,101.9
     - release_1_7.rst
   * - release 1.7: error-cause ECO with the slew margin, on a copy of the release run's build
     - 3c928f3
     - sign-off of ufd_engine_eco2, --record and --release
     - +170.4 / not recorded
     - 0
     - +16.6 (FF)
     - not recorded
     - 0
     - 50,151
     - 7,113.0
     - release_1_7.rst
   * - release 1.7: release run
     - 78d317e
     - sign-off of eight levels, --record and --release; hand-off views
     - +183.4 (frozen design) / not recorded
     - 0
     - +15.2 (FF, frozen design)
     - 3 gcell edges one track over the reserve, all with free tracks (frozen design)
     - 0
     - 50,078 (frozen design)
     - 7,101.9
     - release_1_7.rst
