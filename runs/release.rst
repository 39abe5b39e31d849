Release 1.0
===========

Release 1.0 is commit a165802, cloned afresh and built with one ``make
signoff`` (36 min on this machine). That rebuilt the frozen design from
synthesis to the merged GDS, ran the kit update and the ECO on the signed-off
database to its GDS, then ran ``signoff run --record`` on
``signoff/ufd_engine.toml`` and on ``signoff/ufd_engine_eco.toml`` (signoff
1.6d, 6 threads each, one after the other), the own checks on both databases
and the ECO's measures. ``signoff run --release -j 4`` followed on both
configurations, side by side, in the same checkout. ``make handoff`` then wrote
every view of both levels, and both abstracts passed the keep-out check.

.. list-table::
   :header-rows: 1

   * - run
     - ufd_engine
     - ufd_engine_eco
   * - ``make signoff``, ``signoff run --record``
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and
       record not applicable
     - SIGNOFF PASS, 29 passed; antenna, rebuilt, levels, faults and record
       not applicable
   * - own checks
     - scan shift (8 chains), four-state run, kit readiness, keep-out and
       pins, clock report at SS and FF: all pass
     - the same on the ECO database with the update's views: all pass;
       ECO measures: banned, changes, macros all pass
   * - ``signoff run --release``
     - SIGNOFF PASS, release bars on: 29 passed, record within 2% of runs/signoff.csv; frozen, antenna, rebuilt, levels and faults not applicable
     - SIGNOFF PASS, release bars on: 30 passed, record within 2%; antenna, rebuilt, levels and faults not applicable

The ``--record`` runs wrote the figures of both levels to runs/signoff.csv.
Those of ``ufd_engine`` came out equal to the closure run's (run record *Closure of the layout, timing-view and verification findings*),
so the flow rebuilt the same layout, and those of ``ufd_engine_eco`` equal to
the ECO run's (run record *Kit-update ECO, ufd_engine_eco*).

.. list-table::
   :header-rows: 1

   * - figure
     - ufd_engine
     - ufd_engine_eco
   * - setup slack, func, SS / TT / FF
     - +196.7 / +422.7 / +498.2 ps
     - +190.0 / +417.7 / +494.6 ps
   * - setup slack, shift, SS
     - +1,067 ps
     - +1,065 ps
   * - hold slack, FF / TT / SS (both modes)
     - +16.1 / +29.1 / +43.7 ps
     - +16.9 / +29.3 / +44.3 ps
   * - clock latency, skew, port register skew
     - 245 ps, 18.2 ps, 8.2 ps
     - 246 ps, 18.3 ps, 8.8 ps
   * - clock pin slew at TT (limit 60 ps)
     - 26.6 ps
     - 27.2 ps
   * - power in the workload, TT (macros)
     - 126.2 mW (117.9 mW)
     - 126.2 mW (117.9 mW)
   * - static drop VDD / VSS
     - 2.24% / 1.60%
     - 2.25% / 1.60%
   * - placed cells, cell area, utilization
     - 49,188, 7,054 um2, 60.3%
     - the same
   * - ECO against the signed-off database
     -
     - 0 cells added, removed, resized or moved in sign-off's frozen check;
       3 fillers swapped of 124,146 standard cells
   * - coverage, mutants
     - 99.6% lines, 99.0% branches; 29 of 30, 16 of 20
     - the same

What was not run: the chip top's flat timing with the block, DRC outside the
windows that the deck samples (56 of 280), and any gate-level run with
delays. The SRAM views are typical only, so SRAM paths, macro power and the
drop are estimates.
