Release 1.5
===========

Release 1.5 adds the spare-cell fabric ``ufd_engine_spare`` and the metal-only
ECO ``ufd_engine_metal`` on it. Its sign-off ran on a clean checkout of commit
31a070e with an empty home folder:

1. One ``make signoff`` (147 min, rc 0). It rebuilt the eight levels from
   synthesis to GDS one after the other (20 min), and then ran three lanes
   side by side, each one sign-off run at a time on 5 threads:

   - the ECO's ``signoff run --record`` with its own checks, drop-in check,
     stream comparison against the power recovery and idle comparison, its
     busy interval, then ``--release`` on it; the power recovery's
     ``--record`` with its checks, busy interval and power split, then
     ``--release`` on it and on the frozen design;
   - the fabric's ``--record`` with its own checks, floorplan, drop-in and
     fabric checks, its busy interval, then ``--release`` on it; the speed
     grade's ``--record`` with its checks and ``--release``; the frozen
     design's ``--record`` with its own checks;
   - the two earlier ECOs' and the derivative's ``--record`` with their own
     checks, measures, stream comparison and bump, floorplan and region
     checks, then ``--release`` on the error-cause ECO, the derivative and
     the kit-update ECO.

   It ended with the hash comparison of the six released levels' views with
   release 1.4: 12 of 12 equal.
2. ``make handoff handoff-timing`` then wrote every view of the eight levels
   (312 s), with the eight abstracts passing the keep-out check, and ``make
   spare-picture metal-picture`` drew the two pictures (21 s).

.. list-table::
   :header-rows: 1

   * - run
     - ``--record``
     - ``--release``
   * - ``ufd_engine``
     - SIGNOFF PASS, 28 passed (20 min)
     - SIGNOFF PASS, 29 passed (20 min)
   * - ``ufd_engine_eco``
     - SIGNOFF PASS, 29 passed (22 min)
     - SIGNOFF PASS, 30 passed (20 min)
   * - ``ufd_engine_eco2``
     - SIGNOFF PASS, 29 passed (21 min)
     - SIGNOFF PASS, 30 passed (20 min)
   * - ``ufd_engine_dense``
     - SIGNOFF PASS, 28 passed (22 min)
     - SIGNOFF PASS, 29 passed (20 min)
   * - ``ufd_engine_fast``
     - SIGNOFF PASS, 28 passed (22 min)
     - SIGNOFF PASS, 29 passed (21 min)
   * - ``ufd_engine_lp``
     - SIGNOFF PASS, 28 passed (21 min)
     - SIGNOFF PASS, 29 passed (21 min)
   * - ``ufd_engine_spare``
     - SIGNOFF PASS, 28 passed (23 min)
     - SIGNOFF PASS, 29 passed (22 min)
   * - ``ufd_engine_metal``
     - SIGNOFF PASS, 29 passed (23 min)
     - SIGNOFF PASS, 30 passed (23 min)

Every own check passed on every level: scan shift through the 8 chains (the
fabric's 54 spare flops included), the four-state run, kit readiness, the
keep-out and pins and the clock report at SS, TT and FF in both modes; the
measures of the two earlier ECOs; the stream comparisons (the error-cause ECO
against the released RTL, the power recovery against ``ufd_engine_eco2`` and
the idle-beat RTL against the power recovery, each 14 of 14 runs equal, 11,775
records); the idle comparison (5 of 5 cases equal to their twins); the
derivative's floorplan, region and bump checks; the speed grade's floorplan,
bound, pin table and drop-in checks; the floorplan and drop-in checks of the
power recovery and the fabric and the ECO's drop-in check; and the fabric
check (97 of 97 items). The busy-interval drops passed at all three levels that have one:

.. list-table:: Busy interval, window 0 from 32,097.5 to 34,244.5 ns
   :header-rows: 1

   * - level
     - power
     - drop (limit 2.25% VDD, 1.60% VSS)
   * - ``ufd_engine_lp``
     - 92.2 mW
     - 1.65% VDD, 1.14% VSS
   * - ``ufd_engine_spare``
     - 91.8 mW
     - 1.74% VDD, 1.16% VSS
   * - ``ufd_engine_metal``
     - 91.8 mW
     - 1.74% VDD, 1.16% VSS

The two new levels' record runs wrote 15 figures each into runs/signoff.csv
(new rows); the other six left the file unchanged, and their figures equal
those of release 1.4. The routed DEF and netlist of the fabric and the ECO
have the same SHA-256 as the first layout of each on commits f0bf12b and
08edd1a. The excerpts are in runs/release_1_5.txt.

Run table writes
----------------

The three lanes each write runs/signoff.csv when a recorded run ends. The
sign-off command holds an exclusive lock on the file while it reads and
rewrites it, so two lanes that end together are ordered by it. Two record
runs (``--only size``) of the two new levels, whose rows were not yet in the
file, were started together on the development build of f0bf12b and ended
0.09 s apart; both levels' rows were in the file after them. The file was
then restored, and the release run wrote the rows above.

CI
--

``.ci/run`` passed on a clean clone of 08edd1a with an empty home folder in
1,579 s (26.3 min), alone on the machine. It lays the fabric out to
placement and runs ``signoff run --early`` on it and on the idle-beat
synthesis, the fabric check on the placed layout with its two bad inputs, the
idle comparison with the RTL of release 1.4 failing it, and the stream
comparison against the power recovery. The function checks of the released,
the patched and the idle-beat RTL run side by side. 31a070e differs from
08edd1a in documents and in one make target (``make metal-mutants-enable``)
that neither CI nor ``make signoff`` runs.

Worst bump offset of the power recovery
---------------------------------------

``make lp-ir-worst`` on the development build of the power recovery, whose
routed DEF and netlist have release 1.4's hashes, took the offset (40.5,
24.5) um with 3 whole pads of each net: 2.21% on VDD and 2.43% on VSS over
the workload (6.6 min on 4 threads), against the speed grade's 3.22% and
3.56% at the same rule.

What was not run
----------------

- The six released levels' layouts were not changed, so their records are
  those of release 1.4.
- The gating proof and count are not part of ``make signoff``; CI ran them
  on 08edd1a.
- The seed-5 mutant draw of the idle-beat RTL (``make
  metal-mutants-enable``) ran on the development build, not in the release
  run: 23 of 30, under the bar, with the write-enable mutant caught.
- A second whole ``make signoff`` was not run after the documentation
  commits that follow 31a070e.
