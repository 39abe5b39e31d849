Release 1.2
===========

Release 1.2 adds the derivative ``ufd_engine_dense``. Its sign-off came in
two steps, both on clean checkouts with an empty home folder:

1. Commit 17062e2, built with one ``make signoff`` (73 min, with CI and the
   ``--release`` runs beside it). That rebuilt the frozen design, the kit
   update's ECO, the error-cause ECO and the derivative from synthesis to
   GDS, ran ``signoff run --record`` on the four configurations (6 threads
   each, one after the other), every own check on each level, both ECOs'
   measures, the stream comparison, the derivative's bump, floorplan and
   region checks, and the hash comparison of the released views. Each level's
   ``signoff run --release -j 4`` followed as its record run ended, and
   ``make handoff handoff-timing`` wrote every view of the four levels
   (157 s), with the four abstracts passing the keep-out check.
2. The own checks of 17062e2 showed 151 FILLERxp5_ASAP7_75t_SL in the
   derivative, a filler that the kit update bans, which the readiness check
   did not then fail (run record Derivative of release 1.2, section Banned
   filler). Commit d7c6ebb swaps them in the derivative's final stage and
   makes the check fail any banned instance there. On a clean checkout of
   d7c6ebb, ``make signoff-dense`` (17 min) signed the derivative off again
   with ``--record``, ``signoff run --release`` followed on it (15 min), and a second
   clean checkout rebuilt the three released levels, whose routed DEFs and
   netlists hash-equal release 1.1's (``make released-hashes``). The
   derivative's ``--release`` on 17062e2 was stopped once the banned filler
   was found.

.. list-table::
   :header-rows: 1

   * - run
     - ufd_engine
     - ufd_engine_eco
     - ufd_engine_eco2
     - ufd_engine_dense
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed (17062e2)
     - SIGNOFF PASS, 29 passed (17062e2)
     - SIGNOFF PASS, 29 passed (17062e2)
     - SIGNOFF PASS, 28 passed (17062e2 and d7c6ebb)
   * - own checks
     - scan shift (8 chains), four-state run, kit readiness, keep-out and
       pins, clock report at SS, TT and FF in both modes: all pass
     - the same with the update's views: all pass; measures banned,
       changes, macros: all pass
     - the same, chain 6 at 1,507 flops: all pass; measures moves, budget,
       banned, clock: all pass; stream comparison: 14 of 14 runs equal
     - the same with the update's views: all pass, no banned instance at
       d7c6ebb; floorplan, region and worst-offset bump checks: pass
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed (17062e2)
     - SIGNOFF PASS, 30 passed (17062e2)
     - SIGNOFF PASS, 30 passed (17062e2)
     - SIGNOFF PASS, 29 passed, record within 2% (d7c6ebb)
   * - routed DEF and netlist against release 1.1
     - equal (17062e2 and d7c6ebb)
     - equal (17062e2 and d7c6ebb)
     - equal (17062e2 and d7c6ebb)
     - new level

The ``--record`` runs wrote the same figures for the three released levels as
release 1.1 did, and the derivative's are equal on both commits, since the
swapped fillers carry no signal. Not applicable in every run: antenna (the
kit has no antenna rules), rebuilt, levels and faults, and frozen at
``ufd_engine`` and ``ufd_engine_dense``.

.. list-table::
   :header-rows: 1

   * - figure
     - ufd_engine_eco2
     - ufd_engine_dense
   * - die
     - 198.045 x 132.030 um, 26,147.9 um2
     - 185.490 x 123.660 um, 22,937.7 um2
   * - setup slack, func, SS / TT / FF
     - +135.4 / +396.4 / +479.3 ps
     - +197.1 / +395.1 / +473.0 ps
   * - hold slack, FF / SS
     - +16.7 / +44.3 ps
     - +15.0 / +37.9 ps
   * - shift setup, SS
     - +1,065 ps
     - +1,056 ps
   * - port register skew
     - 8.8 ps
     - 5.1 ps
   * - placed cells, cell area
     - 49,261, 7,065.4 um2
     - 50,540, 7,214.1 um2
   * - wire length
     - 396,207 um
     - 407,916 um
   * - power in the workload, TT
     - 126.2 mW (clock 3.1 mW)
     - 126.5 mW (clock 3.3 mW)
   * - static drop, VDD
     - 2.25% at the released bump offset
     - 2.92% at the worst offset, 2.78% on VSS
   * - clock pin slew at TT, sign-off
     - 29.5 ps
     - 23.9 ps
   * - coverage, mutants
     - 99.6% / 99.0%, 29 of 30 and 17 of 20
     - the same

The derivative costs 0.3 mW more than ``ufd_engine_eco2``, mostly in its clock
tree, whose inner slew is aimed at 30 ps, and 11,700 um more wire. Its hold at
FF, +15.0 ps in sign-off's figure, meets the 15 ps target with 0.04 ps to
spare; the flow's own extraction read +18.0 ps.

On d7c6ebb, ``make handoff handoff-timing`` then wrote every view of the four
levels again (326 s). The four abstracts passed the keep-out check, and the
derivative's port arcs are within 0.7 ps of its flat timing at SS, TT and FF.

Not run: a whole ``make signoff`` of the four levels on d7c6ebb, since the
change touches only the derivative and the released levels rebuilt with the
same hashes there.
