Release 1.3
===========

Release 1.3 adds the speed grade ``ufd_engine_fast``. Its sign-off ran on a
clean checkout of commit ebd4ed3 with an empty home folder:

1. One ``make signoff`` (98 min, with CI and the ``--release`` runs
   beside it). It rebuilt the five levels from synthesis to GDS (the frozen
   design, the kit update's ECO, the error-cause ECO, the derivative of
   release 1.2 and the speed grade), ran ``signoff run --record`` on the five
   configurations (6 threads each, one after the other, the speed grade
   first), every own check on each level, both ECOs' measures, the stream
   comparison, the derivative's bump, floorplan and region checks, the speed
   grade's floorplan, bound, pin table and drop-in checks, and the hash
   comparison of the four earlier levels' views with release 1.2.
2. Each level's ``signoff run --release -j 4`` followed as its record run
   ended.
3. ``make handoff handoff-timing`` then wrote every view of the five levels
   (207 s), with the five abstracts passing the keep-out check.

.. list-table::
   :header-rows: 1

   * - run
     - ufd_engine
     - ufd_engine_eco
     - ufd_engine_eco2
     - ufd_engine_dense
     - ufd_engine_fast
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - own checks
     - scan shift (8 chains), four-state run, kit readiness, keep-out and
       pins, clock report at SS, TT and FF in both modes: all pass
     - the same with the update's views: all pass; measures banned and
       changes: pass
     - the same: all pass; measures moves, budget, banned, clock: pass;
       stream comparison: 14 of 14 runs equal, 11,775 records
     - the same with the update's views: all pass; floorplan, region and
       worst-offset bump checks: pass
     - the same with the update's views and the level's own constraints:
       all pass; floorplan, bound, pin table and drop-in checks: pass
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed (24 min)
     - SIGNOFF PASS, 30 passed (25 min)
     - SIGNOFF PASS, 30 passed (25 min)
     - SIGNOFF PASS, 29 passed (24 min)
     - SIGNOFF PASS, 29 passed (26 min)
   * - routed DEF and netlist against release 1.2
     - equal
     - equal
     - equal
     - equal
     - new level
   * - hand-off views
     - all, abstract keep-out pass, port arcs within 0.9 ps of flat timing
     - all, pass, within 0.8 ps
     - all, pass, within 0.8 ps
     - all, pass, within 0.7 ps
     - all, pass, within 0.7 ps

The speed grade's record run wrote its 15 figures into runs/signoff.csv (new
rows); the other four left the file unchanged. The earlier levels' figures
equal those of release 1.2.

Speed grade
-----------

``signoff run --record`` on ``ufd_engine_fast`` gave SIGNOFF PASS with 28
checks passed, and ``--release`` 29 (26 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_window_cycles=2147 synth_cells=42286 die_area_um2=26148
     cell_area_um2=7191.5 power_mw=140.31 period_ns=1 setup_slack_ns=0.082974
     hold_slack_ns=0.016075
   SIGNOFF PASS ufd_engine_fast: 28 passed

The own checks on its routed layout:

.. code-block:: text

   own checks on the routed layout build/fast/final/ufd_engine_fast.def:
   scan shift: pass
   xprop: pass
   kit readiness: pass
   keep-out and pins: pass
   clock report: pass
   ufd_engine_fast: bound check: pass
   flow/fast/pins.tcl equals the table of build/eco2/ufd_engine_eco2.def
   drop-in check: pass

CI
--

``.ci/run`` passed on a clean clone of ebd4ed3 with an empty home folder in
1,509 s (25 min), beside the release run. It takes the speed grade through
placement and runs ``signoff run --early`` on its placed DEF, and runs the
bound check's and the drop-in check's bad inputs. The first CI run, on
d1f7153, failed in ``make early``: the rule named the speed grade's design
file before the variable that holds it was set. Commit ebd4ed3 fixed it.

What was not run
----------------

- The four earlier levels' layouts were not changed, so their records are
  those of release 1.2. Their scripts gained branches that only the speed
  grade's settings reach, and the global route stage now clears the first
  route's markers before the repaired route, so the frozen design's overflow
  reads 0 where release 1.2 counted a repeated marker. They rebuilt with
  release 1.2's hashes.
- A second whole ``make signoff`` was not run after the documentation
  commits that follow ebd4ed3.
