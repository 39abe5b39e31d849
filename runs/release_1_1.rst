Release 1.1
===========

Release 1.1 is commit 6d194fe, cloned afresh and built with one ``make
signoff`` (71 min on this machine, with CI running beside it for the first
17). That rebuilt the frozen design from synthesis to the merged GDS, the kit
update and its ECO on the signed-off database, and the error-cause ECO on the
ECO's database, from the patched copy to its proofs and GDS. It then ran
``signoff run --record`` on ``signoff/ufd_engine.toml``,
``signoff/ufd_engine_eco.toml`` and ``signoff/ufd_engine_eco2.toml``
(signoff 1.6d, 6 threads each, one after the other), the own checks on each
database, both ECOs' measures and the stream comparison. ``signoff run
--release -j 4`` followed on each configuration in the same checkout, each
with its own output folder. ``make handoff handoff-timing`` then wrote every
view of the three levels in 3 min 17 s, and the three abstracts passed the
keep-out check.

.. list-table::
   :header-rows: 1

   * - run
     - ufd_engine
     - ufd_engine_eco
     - ufd_engine_eco2
   * - ``make signoff``, ``signoff run --record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - own checks
     - scan shift (8 chains), four-state run, kit readiness, keep-out and
       pins, clock report at SS and FF: all pass
     - the same with the update's views: all pass; measures banned,
       changes, macros: all pass
     - the same with the update's views and chain 6 at 1,507 flops: all
       pass; measures moves, budget, banned, clock: all pass; stream
       comparison: 14 of 14 runs equal, 11,775 records
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed, record within 2%
     - SIGNOFF PASS, 30 passed, record within 2%
     - SIGNOFF PASS, 30 passed, record within 2%

Not applicable in every run: antenna (the kit has no antenna rules), rebuilt,
levels and faults, and frozen at ``ufd_engine``. The record check is not
applicable in a ``--record`` run, which writes the row.

The ``--record`` runs wrote the figures of the three levels to
runs/signoff.csv. Those of ``ufd_engine`` and ``ufd_engine_eco`` came out
equal to release 1.0's, so the flow and the kit-update ECO rebuilt the same
layouts, and those of ``ufd_engine_eco2`` equal to the ECO run's
(run record *Functional ECO of release 1.1*).

.. list-table::
   :header-rows: 1

   * - figure
     - ufd_engine
     - ufd_engine_eco
     - ufd_engine_eco2
   * - setup slack, func, SS / TT / FF
     - +196.7 / +422.7 / +498.2 ps
     - +190.0 / +417.7 / +494.6 ps
     - +135.4 / +396.4 / +479.3 ps
   * - setup slack, shift, SS
     - +1,067 ps
     - +1,065 ps
     - +1,065 ps
   * - hold slack, FF / TT / SS (both modes)
     - +16.1 / +29.1 / +43.7 ps
     - +16.9 / +29.3 / +44.3 ps
     - +16.7 / +29.4 / +44.3 ps
   * - clock latency, skew, port register skew
     - 245 ps, 18.2 ps, 8.2 ps
     - 246 ps, 18.3 ps, 8.8 ps
     - 246 ps, 18.2 ps, 8.8 ps
   * - clock pin slew at TT (limit 60 ps)
     - 26.6 ps
     - 27.2 ps
     - 29.5 ps
   * - power in the workload, TT (macros)
     - 126.2 mW (117.9 mW)
     - 126.2 mW (117.9 mW)
     - 126.2 mW (117.9 mW)
   * - static drop VDD / VSS
     - 2.24% / 1.60%
     - 2.25% / 1.60%
     - 2.25% / 1.60%
   * - placed cells, cell area, utilization
     - 49,188, 7,054 um2, 60.3%
     - the same
     - 49,261, 7,065 um2, 60.3%
   * - synthesized cells
     - 41,398
     - 41,398
     - 41,630 (patched RTL)
   * - ECO against its start
     -
     - 3 fillers swapped of 124,146 standard cells
     - 98 cells added, 25 removed, 2 resized, 0 moved; 253 nets with other
       wiring
   * - coverage, mutants
     - 99.6% lines, 99.0% branches; 29 of 30, 16 of 20
     - the same
     - 99.6% lines, 99.0% branches; 29 of 30, 17 of 20

The clock pin slew of ``ufd_engine_eco2`` rose by 2.3 ps, since the new
flops hang on existing leaf nets (28 loads on the widest). The hold target of
the ECO, 15 ps at FF in sign-off's figure, holds at +16.7 ps.

The verdict lines of the six runs are in runs/release_1_1.txt.

What was not run: the chip top's flat timing with the block, DRC outside the
windows that the deck samples (56 of 280), and any gate-level run with
delays. The SRAM views are typical only, so SRAM paths, macro power and the
drop are estimates.
