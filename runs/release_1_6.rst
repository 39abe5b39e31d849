Release 1.6
===========

Release 1.6 changes no RTL and no layout: it strengthens the bench and its
cases (*Verification of ufd_engine*, section Release 1.6). Its sign-off ran on
a clean checkout of commit f608501 with an empty home folder:

1. One ``make signoff`` (175 min, rc 0). It rebuilt the eight
   levels from synthesis to GDS, ran the three lanes of
   release 1.5 side by side, each one sign-off run at a time on 5 threads,
   and then compared the eight levels' views with the hashes of release 1.5
   (16 of 16 views equal), held every level's coverage to release 1.5's, and ran the
   gating proof and count and the mutant proof with their bad inputs.
2. Beside it, at a lower priority, ``make draws DRAW_JOBS=3`` on a second
   clean checkout of the same commit ran the 28 mutant draws in 112 min (run
   record *Mutant draws of release 1.6*).

.. list-table::
   :header-rows: 1

   * - run
     - ``--record``
     - ``--release``
   * - ``ufd_engine``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_eco``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``ufd_engine_eco2``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``ufd_engine_dense``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_fast``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_lp``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_spare``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_metal``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

Every level's figures equal release 1.5's: setup at SS +196.7 ps (frozen
design), +190.0 (kit-update ECO), +135.4 (error-cause ECO), +197.1
(derivative), and +83.0, +92.7, +83.1 and +83.1 ps at 1.0 ns for the speed
grade, the power recovery, the fabric and the ECO; hold at FF +16.9, +16.7,
+15.0, +16.1, +16.6, +15.5 and +15.5 ps for the seven levels after the frozen
design; power 126.2 to 140.3 mW at the released and 1 GHz levels and 81.8,
81.5 and 81.5 mW at the last three. The busy intervals gave 92.2 mW with a
drop of 1.65% VDD (power recovery) and 91.8 mW with 1.74% VDD (fabric and
ECO), against ``ufd_engine_eco2``'s 2.25%. The function checks in every
sign-off run met the bars at the default draw: 29 of 30 over all modules, 16
of 20 in control logic at the released RTL and 17 of 20 elsewhere. The record
runs wrote no new row into runs/signoff.csv, and the rows they rewrote keep
their figures. The excerpts are in runs/release_1_6.txt.

Every own check passed on every level: scan shift, the four-state run, kit
readiness, the keep-out and pins and the clock report at SS, TT and FF; the
measures of the two earlier ECOs; the stream comparisons (the error-cause ECO
against the released RTL, the power recovery against ``ufd_engine_eco2`` and
the idle-beat RTL against the power recovery, each 20 of 20 runs equal, 21,880
records, where release 1.5 compared 14 runs and 11,775 records, since every
extended case is compared too); the idle comparison (5 of 5 cases equal to
their twins); the derivative's floorplan, region and bump checks; the bound
checks; the drop-in checks; and the fabric check (97 of 97 items). The
busy-interval drops passed at the three levels that have one.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines covered (release 1.5)
     - branches covered (release 1.5)
     - result
   * - ``ufd_engine``
     - 1,620 of 1,627 (1,620)
     - 663 of 668 (661)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_eco``
     - 1,620 of 1,627 (1,620)
     - 663 of 668 (661)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_eco2``
     - 1,640 of 1,647 (1,640)
     - 672 of 677 (670)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_dense``
     - 1,640 of 1,647 (1,640)
     - 672 of 677 (670)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_fast``
     - 1,640 of 1,647 (1,640)
     - 672 of 677 (670)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_lp``
     - 1,648 of 1,655 (1,648)
     - 676 of 681 (674)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_spare``
     - 1,648 of 1,655 (1,648)
     - 676 of 681 (674)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)
   * - ``ufd_engine_metal``
     - 1,648 of 1,655 (1,648)
     - 676 of 681 (674)
     - passes; newly covered: rtl/growth_lane.sv:760 cond_then (growth_lane), rtl/reset_sync.sv:18 cond_then (reset_sync)

``coverage against the reference: 8 of 8 levels pass`` (make coverage-compare in the release run).

CI
--

``.ci/run`` passed on a clean clone of f608501 with an empty home folder in
1,636 s (27.3 min), alone on the machine, before the release run. Its three
function checks (released, error-cause and idle-beat RTL, side by side) took
7.3, 7.2 and 9.2 s for the twelve runs and 306, 282 and 295 s for the
mutants. Before the new bench, CI took 1,579 s on 08edd1a.

What was not run
----------------

- The layouts were not changed; every figure of the eight levels equals
  release 1.5's.
- ``make handoff`` was not run again, since every routed view has release
  1.5's hash.
- ``make mutant-proofs`` in this run holds the proof of mutant 99 alone; the
  four proofs added after f608501 (aa52284) ran on the development tree.
- A second whole ``make signoff`` was not run after the documentation
  commits, which change no input of a flow stage or of sign-off.
