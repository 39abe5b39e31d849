Release 1.7
===========

Release 1.7 mends two faults of the RTL that were seen at the ports, and lays
every level out again from its synthesis (*Verification of ufd_engine*,
section Release 1.7).

The faults and the mends
------------------------

The index appender placed a row that missed its home class in the class with
the most free slots at once, while a sealed window still held slots; only the
drop waited for ``room_coming``. In the new section of run late_merge_room
window 0 keeps 505 class-0 entries behind a held ``clu_ready``, the next
stream's first row of ten class-0 defects went to class 1 at once, and the
last row of that window then fitted no class. On the RTL of release 1.6, in
all four sets::

  MISMATCH segment 2 window 1: received WINDOW_END window 1 defects 2025 clusters 284 side 29 rounds 19 past 0 overflow 1 error 0 (80007f491c03a982), expected WINDOW_END window 1 defects 2037 clusters 286 side 29 rounds 19 past 0 overflow 0 error 0 (80007fa91e03a980)
  MISMATCH segment 2 window 1: missing defect (round 18 row 4 column 1)
  BENCH FAIL

A growth lane could issue a row and serve a two-entry job in one cycle, each
tested against ``room`` as it stood, so room fell below zero and the candidate
queue overran. The new section of run latency_wrap (d = 19, W = 24, 119
defects) gives, on the RTL of release 1.6 in all four sets, with the records
still right::

  Time: 66109375  Scope: ufd_engine_tb.dut.u_core.g_lane[2].u_growth_lane.candidate_room_a
  simulator exit 1

The appender's most-free branch now waits for ``!room_coming`` as the drop
does, and the job's room test counts the issue's two places. Both sections
pass on the mended RTL of all four sets with the design's assertions on (the
simulator, per set and run, in runs/release_1_7.txt). ``make room-proofs``
proves the lane's three room assertions by k-induction on each lane and the
appender's wait rule; ``make test-room-proofs`` sees both fail on the units of
release 1.6 (``room_sign_l`` at step 29, ``away_after_wait_a`` at step 7).
Every other counter and choice point of the RTL and of the three patches' RTL
hunks was read and has one requester a cycle or a test that counts the
other's take. The three patches apply unchanged on the mended RTL.

Layouts
-------

The first layout of the mended RTL (development build, then a clean checkout
of ed4707a, stopped after the fabric's and the ECO's sign-off) placed the pins
afresh and built a new tree at the frozen design. Four checks failed:

- drop-in of the fabric and the ECO: ``75 of 218 differ`` (signal pins against
  ``ufd_engine_eco2``), and ``clock arrival SS core_clk: 245.5 ps, reference
  280.2 ps, -34.7 ps against a limit of 10.0``;
- clock report of the fabric and the ECO: ``12 clock pins over 60 ps, worst
  u_core.u_row_directory.g_request[0].u_request_gate.u_cell/CLK at 68.4 ps``,
  where five macro clock gates had taken one upper tree net of 128.7 um;
- the error-cause ECO stopped once on ``DPL-0002 Could not fill gap of 1
  sites`` between two SLVT cells, which only the banned one-site SLVT filler
  fits.

The fixes, each a commit of its own:

- Every level on the released outline takes its pins from the pin table of
  the released layout (flow/pins.tcl), so the pin order stays. With the
  released pins the frozen design's tree came to 239.4 ps at SS at
  ``ufd_engine_eco2``, 5.1 ps before release 1.6's 244.5 ps.
- The 1 GHz levels aim their arrival at 239.4 ps. At 244.5 ps the speed grade
  took a buffer behind its port and arrived 12.1 to 14.1 ps after
  ``ufd_engine_eco2`` at SS, TT and FF.
- A macro clock gate is hung on a branch only where the tapped net's own loads
  keep their edge within the gate aim, as well as the buffer and the pin.
- The 1 GHz levels build their trees at an inner slew of 30 ps alone: kept at
  40 ps, the speed grade's tree reached 65.7 ps (21 pins over 60 ps) and the
  power recovery's 60.2 ps on long routed trunks.
- The error-cause ECO places every fill cell and swaps each one-site SLVT
  filler it places for the RVT one (1 swapped).

On the development build of 63b212f, before the release run, the clock report
at SS read 58.3, 49.5, 59.5 and 59.5 ps at the speed grade, the power
recovery, the fabric and the ECO, the four drop-in checks and the pin table
check passed, and the fabric check passed 97 of 97 items.

Release run of 63b212f
----------------------

``make signoff`` ran on a clean checkout of 63b212f with an empty home
folder from 11:16. The session stopped before it ended, with the frozen
design's sign-off run and six ``--release`` runs still to come.

.. list-table::
   :header-rows: 1

   * - run
     - ``--record``
     - own checks
     - ``--release``
   * - ``ufd_engine``
     - not ended
     - not ended
     - not run
   * - ``ufd_engine_eco``
     - SIGNOFF PASS, 28 passed
     - clock report failed: ``1 clock pins over 60 ps, worst clkbuf_0_core_clk/A at 75.6 ps``
     - not run
   * - ``ufd_engine_eco2``
     - SIGNOFF FAIL, frozen: ``24 changes: _47108_ (removed), ...``, ``25 frozen.except names that match no change``
     - clock report failed, 75.6 ps; stream comparison 20 of 20 runs, 24,869 records
     - not run
   * - ``ufd_engine_dense``
     - SIGNOFF PASS, 27 passed
     - passed
     - not run
   * - ``ufd_engine_fast``
     - SIGNOFF PASS, 27 passed
     - passed, drop-in included
     - not run
   * - ``ufd_engine_lp``
     - SIGNOFF PASS, 27 passed
     - passed, drop-in and stream comparison included
     - not run
   * - ``ufd_engine_spare``
     - SIGNOFF PASS, 27 passed
     - passed, fabric check 97 of 97
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_metal``
     - SIGNOFF PASS, 28 passed
     - passed, idle comparison 5 of 5
     - SIGNOFF PASS, 29 passed

The figures are in the README's table of targets and the excerpts in
runs/release_1_7.txt.

Two misses followed, each mended on the development build after the run:

- ``[frozen]`` of ``ufd_engine_eco2`` named the 25 cells that release 1.6's
  ECO swept. The new layout's ECO sweeps 24 others (build/eco2/changes.txt,
  equal in the release run and on the development build), which the table
  now names: frozen passed 7 of 7 items on the development build.
- The clock report at the frozen design's levels: with the pins at their
  released places the new tree's root stands far from the ``core_clk`` pin.
  A BUFx12f just inside the pin, as in the derivative, drives that wire. It
  made the tree arrive at 231.3 ps at SS, and the fabric, whose tree alone
  arrives at 246.0 ps, then came 13.6 ps late at the drop-in check, so the
  frozen design and the 1 GHz levels aim at release 1.6's arrival of 244.5 ps
  behind the port buffer. On the development build: ``ufd_engine`` 248.1 /
  187.0 / 152.7 ps at SS / TT / FF and 59.1 ps at its worst clock pin,
  ``ufd_engine_eco2`` 249.2 / 187.7 / 153.2 ps and 59.4 ps, the speed grade
  244.9 / 183.6 / 149.6 ps and 58.3 ps. The power recovery, the fabric and
  the ECO were not laid out again after that commit.

The core unit bench's checker placed a row that missed its home class at
once, as the unmended appender did, so CI of 6f5c9cb failed its dense_11
stream (973 defects expected in window 7, 1,014 kept). It now processes the
sealed windows first; the unit benches of the released and the error-cause
RTL pass 12 of 12.

Release run of 2c9708b
----------------------

``make signoff`` ran on a clean checkout of 2c9708b from 14:42 and was
stopped at 15:51, once the kit update's ECO had failed. By then
``ufd_engine_spare`` (27 passed) and ``ufd_engine_metal`` (28 passed) had
given SIGNOFF PASS with ``--record``, with their own checks, the fabric check
(97 of 97), both drop-in checks and both busy-interval drops (1.62% VDD,
1.28% VSS, limits 2.25% and 1.60%) passing. ``ufd_engine_eco`` failed
routing::

  FAIL  routing      4 of 6 items passed, 865 s
        fail rules/Lef58EolKeepOut/M2: 3 in .../ufd_engine_eco/routing/violations.txt: _10401_ and inst:u_core.u_row_directory.fifo_data[156]$_DFFE_PP_ at 72.578 53.298 um, ...
        fail rules/Lef58SpacingEndOfLine/M2: 1 in .../ufd_engine_eco/routing/violations.txt: _10401_ and inst:u_core.u_row_directory.fifo_data[156]$_DFFE_PP_ at 72.578 53.307 um
  SIGNOFF FAIL ufd_engine_eco (not signed off): 27 passed; failed: routing

The markers were the frozen design's. Its detailed route had ended with
``3 violations are left after 6 rounds; this layout does not close``, the
route repair had not touched the net, and both ECOs inherited them
(``router_violations 3`` in the kit update's summary, and the same 3 after
each of the error-cause ECO's two routing passes). Net ``_10401_`` ends on
pin A1 of ``_46997_`` (OAI31xp67), which abuts the scan flop, and the wire's
end on M2 stood too close to the flop's pin shapes at their shared edge.
The checks of the development build after d21f20e had covered the clock
report and ``[frozen]`` but not routing. The derivative, the speed grade,
the power recovery and the fabric ended their route repair with no marker.

The route repair stage now reads the cells and nets that its markers name,
legalizes those cells again with two sites of padding and every other cell
locked, puts the fill back, and routes their nets and the marked nets again
(7fb30c4). On the development build:

.. list-table::
   :header-rows: 1

   * - level
     - router markers before
     - after
   * - ``ufd_engine`` (route repair)
     - 3 (2 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine, M2)
     - 0; the flop moved one site (0.1 um), 6 nets routed again
   * - ``ufd_engine_eco``
     - 3
     - 0, sign-off's routing check passed
   * - ``ufd_engine_eco2``
     - 3 after each routing pass
     - 0, routing and ``[frozen]`` (7 of 7, the same 24 swept cells) passed

The clock report passed at ``ufd_engine`` and ``ufd_engine_eco2``. The routed
DEFs of the derivative, the speed grade and the power recovery, laid out
again under the new stage, came out byte for byte equal to those of the run
of 2c9708b. The error-cause ECO's repair chose other sizes on its WINDOW_END
select path, whose slack at SS in the flow's report fell from 101.6 ps to
35.1 ps.


Release run of 093ac41
----------------------

``make signoff`` ran on a clean checkout of 093ac41 with an empty home folder
from 15:51 to 18:38 (10,049 s) and ended with exit 2. The five layouts of the
other lineages came out byte for byte equal to those of 2c9708b; the frozen
design and its two ECOs had no router marker.

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - own checks
     - ``--release``
   * - ``ufd_engine``
     - SIGNOFF PASS, 27 passed
     - passed, clock report 59.1 ps at SS
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_eco``
     - SIGNOFF PASS, 28 passed
     - passed, measures 3 of 125,193 cells, 0 of 50,078 logic cells
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_eco2``
     - SIGNOFF FAIL, electrical
     - passed, measures 123 of 50,078 logic cells, stream comparison 20 of
       20 runs
     - SIGNOFF FAIL, electrical
   * - ``ufd_engine_dense``
     - SIGNOFF PASS, 27 passed
     - passed
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_fast``
     - SIGNOFF PASS, 27 passed
     - passed, drop-in -4.3 ps at SS
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_lp``
     - SIGNOFF PASS, 27 passed
     - passed, drop-in -8.5 ps at SS, busy drop 1.65% and 1.25%
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_spare``
     - SIGNOFF PASS, 27 passed
     - passed, fabric check 97 of 97
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_metal``
     - SIGNOFF PASS, 28 passed
     - passed, idle comparison 5 of 5
     - SIGNOFF PASS, 29 passed

The coverage comparison (8 of 8 levels), the gating proof and count, the
mutant proofs (5 of 5) and the room proofs passed, and each bad input failed
as it must. The error-cause ECO failed electrical in both runs::

  fail slew/func/SS 3 pins over; worst eco2__47877_/A2 0.3259 ns (at most 0.32), eco2__47877_/A3 0.3259 ns (at most 0.32)
  fail slew/shift/SS 3 pins over; worst eco2__47877_/A2 0.3259 ns (at most 0.32), eco2__47877_/A3 0.3259 ns (at most 0.32)

The pins are the inputs of the AO32 that the ECO adds at ``clu_data[3]``'s
WINDOW_END select, driven by an OAI22xp33 across a slew buffer. The ECO's own
extraction read 313.3 ps there, so its repair saw no violation; sign-off's
extraction reads 4% more. The ECO's repair round now counts a pin within 10%
of its limit as a miss and runs its slew repair with a 10% margin (3c928f3).

The error-cause ECO's lane ran again at 3c928f3 on a copy of the run's build
(sources and build copied with their dates, then 3c928f3 checked out, which
changes only flow/eco2_patch.tcl among the build's inputs): ``make eco2
signoff-eco2 release-ufd_engine_eco2``, then ``make dropin dropin-lp
dropin-spare dropin-metal handoff handoff-timing``, from 17:19 to 18:04.

.. list-table::
   :header-rows: 1

   * - ``ufd_engine_eco2``
     - 093ac41
     - 3c928f3
   * - sign-off, ``--record`` / ``--release``
     - FAIL / FAIL, electrical
     - PASS, 28 passed / PASS, 29 passed
   * - worst slew at SS (sign-off)
     - 325.9 ps, 3 pins over 320 ps
     - 277.8 ps
   * - setup at SS (sign-off)
     - +104.4 ps
     - +170.4 ps
   * - cells added or resized by the repair round
     - 20
     - 25
   * - ECO measures
     - 123 of 50,078 logic cells, 439 of 125,193 with fill
     - 125 of 50,078, 442 of 125,193
   * - ``[frozen]``
     - 7 of 7, the 24 excepted cells removed
     - the same

The four drop-in checks against the new ``ufd_engine_eco2`` and the hand-off
views and their timing comparison (within 0.3 ps of flat timing) passed. The
pictures in runs/ are drawn from the layouts of the run of 093ac41.

The global routes of this run end with gcell edges one track over the
capacity left after the reserve, all with free tracks: 3 at the frozen
design, 4 at the derivative and 1 at the speed grade. The route repair ended
every layout with no router marker. They were left as they are.

Release run of 78d317e
----------------------

``make signoff`` ran on a clean checkout of 78d317e with an empty home folder
from 20:34 to 23:03 (8,929 s) and ended with exit 0. It is the first whole
run on the sources that hold every mend of the release: 78d317e changes none
of the build's inputs after 3c928f3.

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - own checks
     - ``--release``
   * - ``ufd_engine``
     - SIGNOFF PASS, 27 passed
     - passed, clock report 59.1 ps at SS
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_eco``
     - SIGNOFF PASS, 28 passed
     - passed, measures 3 of 125,193 cells, 0 of 50,078 logic cells
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_eco2``
     - SIGNOFF PASS, 28 passed
     - passed, measures 125 of 50,078 logic cells and 442 of 125,193 with
       fill, stream comparison 20 of 20 runs
     - SIGNOFF PASS, 29 passed
   * - ``ufd_engine_dense``
     - SIGNOFF PASS, 27 passed
     - passed, clock report 47.4 ps at SS
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_fast``
     - SIGNOFF PASS, 27 passed
     - passed, drop-in -4.3 ps at SS
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_lp``
     - SIGNOFF PASS, 27 passed
     - passed, drop-in -8.5 ps at SS, busy drop 1.65% and 1.25%
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_spare``
     - SIGNOFF PASS, 27 passed
     - passed, fabric check 97 of 97, clock report 59.5 ps at SS
     - SIGNOFF PASS, 28 passed
   * - ``ufd_engine_metal``
     - SIGNOFF PASS, 28 passed
     - passed, idle comparison 5 of 5
     - SIGNOFF PASS, 29 passed

The coverage comparison (8 of 8 levels), the gating proof (4 of 4 groups)
and count (22 macros), the mutant proofs (5 of 5) and the room proofs passed,
and each bad input failed as it must::

  gating proof: the index banks clocked a cycle ahead fail their group's assertion
  gating count: root-table banks clocked in every cycle fail the uf_bank group alone
  mutant proof: the caught mutant fails the row directory proof
  room proofs: the unmended lane and appender fail

The eight routed DEFs are byte for byte those of the run of 093ac41 and, for
``ufd_engine_eco2``, of its lane at 3c928f3, and every sign-off figure of the
README's table came out the same. The global routes end as in the run of
093ac41, with 3, 4 and 1 gcell edges one track over the reserve at the frozen
design, the derivative and the speed grade, all with free tracks, and the
route repair ended every layout with no router marker.

On the same build, ``make handoff`` (206 s) wrote the views of all eight
levels and passed the keep-out check of every abstract, and ``make
handoff-timing`` (47 s) found every port arc of the Liberty views within
0.7 ps of the block's flat timing (the derivative's ``clu_data`` output at
SS, 490.5 ps against 489.8 ps).

What was not run
----------------

- The 28 mutant draws were not run again; the default draws ran in every
  sign-off run, and seed 5 of the released and error-cause sets on the
  development build of ed4707a (25 of 30 each, the survivors 16, 17, 22, 30
  and 31 of release 1.6).
- The appender's second input, whose rows change only slots and cluster ids,
  is not a case, since ids are free at the ports.
- No liveness bound is checked for a lane job that gives way to a row issue.
- The pictures in runs/ were not drawn again: they are of the run of
  093ac41, whose DEFs the run of 78d317e repeats.
