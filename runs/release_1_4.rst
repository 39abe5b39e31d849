Release 1.4
===========

Release 1.4 adds the power recovery ``ufd_engine_lp``. Its sign-off ran on a
clean checkout of commit d3e3bac with an empty home folder:

1. One ``make signoff`` (120 min, with CI beside it for its first
   33 minutes). It rebuilt the six levels from synthesis to GDS, one after
   the other (the frozen design, the kit update's ECO, the error-cause ECO,
   the derivative of release 1.2, the speed grade of release 1.3 and the
   power recovery), and then ran three lanes side by side, each one sign-off
   run at a time on 5 threads:

   - the power recovery's ``signoff run --record``, its own checks, floorplan
     and drop-in checks and stream comparison, its busy interval (``make
     lp-busy``) and power split, then ``--release`` on it and on the speed
     grade;
   - the speed grade's ``--record`` with its own, floorplan, bound, pin table
     and drop-in checks, the frozen design's ``--record`` with its own
     checks, then ``--release`` on both;
   - the two ECOs' and the derivative's ``--record`` with their own checks,
     measures, stream comparison and bump, floorplan and region checks, then
     ``--release`` on the error-cause ECO and the derivative.

   It ended with the hash comparison of the five earlier levels' views with
   release 1.3.
2. ``make handoff handoff-timing`` then wrote every view of the six levels
   (219 s), with the six abstracts passing the keep-out check.

.. list-table::
   :header-rows: 1

   * - run
     - ufd_engine
     - ufd_engine_eco
     - ufd_engine_eco2
     - ufd_engine_dense
     - ufd_engine_fast
     - ufd_engine_lp
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed (21 min)
     - SIGNOFF PASS, 29 passed (23 min)
     - SIGNOFF PASS, 29 passed (21 min)
     - SIGNOFF PASS, 28 passed (19 min)
     - SIGNOFF PASS, 28 passed (23 min)
     - SIGNOFF PASS, 28 passed (23 min)
   * - own checks
     - scan shift (8 chains), four-state run, kit readiness, keep-out and
       pins, clock report at SS, TT and FF in both modes: all pass
     - the same with the update's views: all pass; measures: pass
     - the same: all pass; measures: pass; stream comparison against the
       released RTL: 14 of 14 runs equal, 11,775 records
     - the same with the update's views: all pass; floorplan, region and
       worst-offset bump checks: pass
     - the same with the update's views and the level's own constraints:
       all pass; floorplan, bound, pin table and drop-in checks: pass
     - the same with the update's views and the speed grade's constraints:
       all pass; floorplan and drop-in checks: pass; exact stream comparison
       against ``ufd_engine_eco2``: 14 of 14 runs equal, 11,775 records
   * - busy interval (``make lp-busy``)
     -
     -
     -
     -
     -
     - 92.2 mW, 1.65% VDD and 1.14% VSS, within 2.25% and 1.60%: pass (6 min)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed (20 min)
     - SIGNOFF PASS, 30 passed (20 min)
     - SIGNOFF PASS, 30 passed (19 min)
     - SIGNOFF PASS, 29 passed (18 min)
     - SIGNOFF PASS, 29 passed (20 min)
     - SIGNOFF PASS, 29 passed (21 min)
   * - routed DEF and netlist against release 1.3
     - equal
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
     - all, pass, within 0.5 ps

The power recovery's record run wrote its 15 figures into runs/signoff.csv
(new rows); the other five left the file unchanged. The earlier levels'
figures equal those of release 1.3: their slack, power, drop, cell, clock,
coverage, mutant and DRC figures were compared one by one with the release
1.3 run's reports.
The excerpts are in runs/release_1_4.txt.

Power recovery
--------------

``signoff run --record`` on ``ufd_engine_lp`` gave SIGNOFF PASS with 28
checks passed, and ``--release`` 29:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
     power_mw pass 81.843 (at most 100)
   figures: bench_window_cycles=2147 synth_cells=42166 placed_cells=50789
     cell_area_um2=7184.9 power_mw=81.843 ir_drop_pct=1.439 period_ns=1
     setup_slack_ns=0.092723 hold_slack_ns=0.016588
   SIGNOFF PASS ufd_engine_lp: 28 passed

Over the busy interval (``make lp-busy``, window 0 from 32,097.5 to
34,244.5 ns):

.. code-block:: text

   pass VDD: 1.65% over the interval, limit 2.25% (sign-off's ir item: pass)
   pass VSS: 1.14% over the interval, limit 1.60% (sign-off's ir item: pass)
   power over the interval: 92.2 mW
   busy drop: pass

The own checks on its routed layout:

.. code-block:: text

   own checks on the routed layout build/lp/final/ufd_engine_lp.def:
   scan shift: pass
   xprop: pass
   kit readiness: pass
   keep-out and pins: pass
   clock report: pass
   drop-in check: pass
   record_compare: PASS, 14 of 14 runs equal, 11775 records compared

CI
--

``.ci/run`` passed on a clean clone of d3e3bac with an empty home folder in
1,977 s (33 min), beside the build and the first sign-off runs of the release
run. It takes the power recovery through placement and runs ``signoff run
--early`` on its placed DEF, and runs the gating proof and count, the busy
drop check and the exact stream comparison with their bad inputs. A later
run on a clean clone of 7efc06e, which differs from d3e3bac in documents
only, passed alone in 1,587 s (26 min).

What was not run
----------------

- The five earlier levels' layouts were not changed, so their records are
  those of release 1.3. Their clock stage gained a branch that only the
  power recovery's settings reach, and they rebuilt with release 1.3's
  hashes.
- The gating proof and count are not part of ``make signoff``; CI ran them
  on d3e3bac.
- The drop at the worst offset of the chip's bump grid was not run for the
  power recovery.
- A second whole ``make signoff`` was not run after the documentation
  commits that follow d3e3bac.
