Verification of ufd_engine
==========================

The top-level testbench ``tb/ufd_engine_tb.sv`` checks ``ufd_engine`` at its
ports against *Interface of ufd_engine*. It drives the steps of one test case
from ``tests/cases`` into the syndrome link, takes every record from the
cluster port, and compares the records window by window with the case's
expected records, which the reference model wrote. It also checks the two
handshakes and the reset behaviour of both ports with assertions. The
workload run measures the window cycles, and the latency run checks the cycle
bounds of a few small windows. The bench is written from the
specification alone.

It builds with Verilator (``--binary --timing``) and runs from the project's
root, once for each entry of the run list below. Sign-off adds
``+period_ns=1.25`` to every run.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` has the period of ``+period_ns`` (1.25 ns) and starts at time 0.
``link_clk`` has a period of 3.2 ns and starts at a phase taken from
``+seed``, so each run meets the two clocks at other relative positions. The
phase is never a multiple of 25 ps, so no link edge falls on a core edge.

Both resets are low from time 0 for 100 ns. Every later reset step pulses its
pin or pins low for exactly 64 ns, the minimum length of *Interface of
ufd_engine*, section Resets. The assertion lies at a random point of the link
cycle (0.45 ns to 3.1 ns after the edge) that the step's argument selects,
and the bench moves every pin change at least 30 ps away from both clocks'
edges. The scan inputs are held at 0, but for ``scan_mode`` in a SCAN_MODE
step.

Inputs change 0.4 ns after a link edge and 0.1 ns after a core edge. A
nonblocking write at the edge itself, from a process that waits on the clock,
can reach the flops of the design before they sample in Verilator, so the bench
never writes an input at an edge.

Steps
~~~~~

The bench reads ``NAME.stim`` and ``NAME.exp`` with ``$readmemh`` for
``+case=NAME`` and follows the step format of the test cases:

* BEAT holds ``syn_valid`` low for the given number of link cycles, then offers
  the beat until it is taken.
* IDLE holds ``syn_valid`` low for 64 link cycles per count.
* LINK_RESET, CORE_RESET and BOTH_RESET wait the given number of link cycles,
  then pulse the reset as above.
* DRAIN waits until every window sealed so far in the current reset segment has
  sent its WINDOW_END.
* READY sets the pattern of ``clu_ready``: always 1, random 50%, low for 2,000
  core cycles and then 1, or random 10%.
* BOUND gives a cycle bound to the next window sealed, either alone or on top
  of the cycles of the window before it.
* SCAN_MODE sets ``scan_mode`` to its argument at the next link edge, with
  ``scan_en`` at 0, so the reset pins reach the logic without their
  synchronizers. The reference model ignores the step.
* END waits for the remaining expected windows, then 4,000 core cycles more,
  so that an extra record is seen.

To know which windows are sealed, and when, the bench follows packets, round
numbers and streams at the link port (framing, restarts, reload rounds, FLUSH
and legal CONFIG). At the end of a stream it seals only the open window, as
*Reference model and test cases*, section Readings of the specification, reads
the specification. This count only paces DRAIN and dates the seals. It decides
no record, and DRAIN never waits for more windows than the expected records
hold.

Comparison
~~~~~~~~~~

The expected and the received records are cut into reset segments at each core
reset (the line ``C000000000000000`` of the expected file), and each segment
into windows at each WINDOW_END. Windows are compared in order:

* The WINDOW_END records must be equal in every bit.
* A cluster is named by its earliest member (smallest round, then row, then
  column), on both sides. The DEFECT records must give the same set of
  (round, row, column), each in the cluster of the same name.
* The CLUSTER records must give, for each name, the same size, parity,
  boundary code and unfinished flag. Every CLUSTER record must carry the
  window number of its WINDOW_END.
* A record of kind 3, or with an unused bit set, is a mismatch.

Cluster ids and the order of records inside a window are free, as the
specification allows. In a segment that ends with a core reset, windows that
had not sent their WINDOW_END when the reset came may be lost, so only the
received windows of that segment are compared and none may be extra. The last
segment must match exactly, and so must a segment whose expected windows had
all arrived before its reset, since any record after its last WINDOW_END is
then one too many. The cases put a DRAIN before each core reset, so in
practice every window is compared.

Port checks
~~~~~~~~~~~

The following are assertions of the bench, checked at every edge of every run:

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - rule
   * - ``a_syn_closed_in_reset``
     - link_clk
     - no beat is taken while ``link_rst_n`` or ``core_rst_n`` is low
   * - ``a_clu_closed_in_reset``
     - core_clk
     - no record is taken while ``core_rst_n`` is low
   * - ``a_clu_valid_held``
     - core_clk
     - ``clu_valid`` stays 1 after a cycle with ``clu_valid`` 1 and
       ``clu_ready`` 0, unless a core reset came within four edges
   * - ``a_clu_data_held``
     - core_clk
     - ``clu_data`` is unchanged in that case

A port may still take a transfer on the first edges after its reset pin falls,
since the reset is synchronized before the port closes. The bench therefore
holds ``syn_valid`` low for the first half of every pulse, and ``clu_ready``
too for a core reset, and probes the ports in the second half: ``syn_valid``
offers the next beat of the case and, for a core reset, ``clu_ready`` is 1. Any transfer
there fails the first two assertions, so both ports must be closed within 32 ns
of the pin falling. When the next step is a BEAT with no gap, its beat stays
offered through the release, which tests an access in the first link cycle
after each reset. That beat must then be taken and processed, because the
expected records need it.

Window cycles
~~~~~~~~~~~~~

In the workload run the bench takes the seal of a window as the first core edge
after the link edge at which the last beat of the window's last round was
taken (for the window cut by the final FLUSH, the FLUSH beat). A window's
cycles run from there to the core edge at which its WINDOW_END is taken.
``clu_ready`` is held at 1 in that run. The bench prints each window's cycles
and ``FIGURE window_cycles N`` with the worst window, and fails if fewer than
eight windows were measured. It also fails on any window over 12,800 cycles,
the limit that *Specification of ufd_engine*, section Throughput, sets for
every window at one round a microsecond. The other runs send rounds faster
than that, so their windows have no limit. Every run that passes
also prints ``FIGURE cycles N``, the core cycles from the release of the first
reset to the last record.

A window after a BOUND step is measured in the same way in any run. The bench
prints its cycles with the bound, and fails when the window is over its bound,
when the window or, for a bound on top of the window before, that window was
not measured, or when fewer bounds were checked than the case set. The bounds
of the latency case are those of *Interface of ufd_engine*, section Cycle
bounds, and the generator writes them from that derivation.

Watchdog and verdict
~~~~~~~~~~~~~~~~~~~~

A wait for a beat, a DRAIN or the END that sees no transfer on either port for
300,000 core cycles (375 us) ends the run. That is about four times the
longest window of any case (about 77,000 cycles in dense). The bench then prints the
mismatches of the windows received so far. The bench also stops after 40
mismatches, or when it has received 20,000 records more than expected. It
prints up to 12 mismatches, each starting with ``MISMATCH``, and then
``BENCH FAIL``. ``BENCH PASS`` is printed as the last line only when no
assertion failed and every window matched.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - plusargs
     - checks
     - design review items
   * - ``+case=workload +seed=1``
     - d = 31, W = 32, 0.1% noise, 176 rounds at one round per microsecond,
       ``clu_ready`` at 1; window cycles
     - R9, throughput budget
   * - ``+case=config_flush_members +seed=2``
     - CONFIG during a seal and during growth, FLUSH mid-stream, junk at
       non-check positions, new settings applied only to later windows; then
       a class-1 pair past the commit boundary at W = 12, and committed
       members leaving while appends hold the index banks
     - R1
   * - ``+case=dense +seed=3``
     - a window of 2,016 defects with home class 0 over 510, no loss, then a
       window of 2,112 defects with rows dropped and the overflow flag
     - R2
   * - ``+case=resets_scan +seed=4``
     - each reset alone and both, in mid-packet and between packets, traffic
       in the first link cycle after each release, the reset walked over eight
       link cycles after a payload beat, port probes in every pulse; then a
       link reset with ``scan_mode`` high
     - R3, R6, R8, S1, S3, S4
   * - ``+case=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5``
     - the same case from a random start state and another clock phase
     - S1
   * - ``+case=errors +seed=6``
     - unknown kinds, stray payload beats, illegal CONFIG packets, a round gap,
       headers in place of payload beats, reserved header bits
     - S2, S6
   * - ``+case=backpressure +seed=7``
     - ``clu_ready`` low for 2,000 cycles, random 50% and 10%, CONFIG behind a
       stalled output
     - R1, S6
   * - ``+case=sides +seed=8``
     - no side for one type (unfinished after round 63), side codes 0 to 7,
       future edge of a cut window, past edge of a reload window
     - R7, R9, S2
   * - ``+case=long_rows_appends +seed=9``
     - rows of three to eight defects of one type; then a row FIFO filled
       while the directory banks are cleared, and appends of classes 1 and 2
       during the search of the window before
     - R10
   * - ``+case=review_roots +seed=10``
     - the six-defect case, a pair that merges only through an active cluster;
       then a round gap while window 2 grows, the error flag on window 3 only;
       then roots that differ in bit 6 alone in lane 0, and the root hint
       while every find engine is busy
     - S2, S3, S5, S6
   * - ``+case=latency_wrap +seed=11``
     - the cycle bounds of *Interface of ufd_engine*, section Cycle bounds: an
       empty window, 240 side contacts back to back at the union writer, one
       isolated defect and one defect for each lane; then the lane windows
       again with class 3's range across its wrap, and a window at d = 19,
       W = 24 whose dense last round makes a lane issue a row and serve a
       two-entry job in one cycle
     - throughput budget
   * - ``+case=late_merge_room +seed=12``
     - no side enabled, a pair of type 1 that first meets in growth round 33
       with both radii above 32, one round before one of its defects reaches
       the future edge; then class 1 filled to 480 entries and a row of 20
       that still fits; then a class-0 row that must wait for a sealed window
       held by ``clu_ready`` before it goes home, so that the last row of the
       next window still fits class 1 (2,037 defects, overflow clear)
     - R7

The run list for the design description is:

.. code-block:: json

   ["+case=workload +seed=1",
    "+case=config_flush_members +seed=2",
    "+case=dense +seed=3",
    "+case=resets_scan +seed=4",
    "+case=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
    "+case=errors +seed=6",
    "+case=backpressure +seed=7",
    "+case=sides +seed=8",
    "+case=long_rows_appends +seed=9",
    "+case=review_roots +seed=10",
    "+case=latency_wrap +seed=11",
    "+case=late_merge_room +seed=12"]

Since release 1.6 six runs take an extended case: every step of the released
case, a pause of 25 blocks of 64 link cycles, then further sections, each
after a reset of both domains (section Release 1.6). The released cases'
stimulus and expected records are unchanged, and the released records are a
prefix of the extended case's, which the generator checks.

Results
-------

All twelve runs were made by the function check of sign-off on the working
tree (``signoff run signoff/ufd_engine.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/function``) with
Verilator 5.046, built with the macro models in ``macros/`` and the kit's
sequential cell models for the clock gate. Every run passes. Together they take
5.8 s of simulation, and the bench check takes 34 s with its build. The earlier
runs review_six (3,664 cycles) and review_flag (3,572 cycles) are now the two
parts of the review run, which gives the same windows and records.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - records
     - FIGURE cycles
     - worst window (cycles)
     - time (s)
   * - workload
     - pass
     - 1,424
     - 143,504
     - 2,156 over 11 windows
     - 1.4
   * - config_flush
     - pass
     - 42
     - 10,383
     - 5,015
     - 0.1
   * - dense
     - pass
     - 4,889
     - 150,159
     - 76,849
     - 1.3
   * - resets, seed 4
     - pass
     - 669 in 21 segments
     - 32,150
     - 2,693
     - 0.5
   * - resets, seed 5, random start
     - pass
     - 669 in 21 segments
     - 32,171
     - 2,713
     - 0.5
   * - errors
     - pass
     - 501
     - 8,885
     - 5,561
     - 0.1
   * - backpressure
     - pass
     - 929
     - 23,393
     - 12,017
     - 0.4
   * - sides
     - pass
     - 36
     - 58,612
     - 56,672
     - 0.5
   * - long_rows
     - pass
     - 134
     - 12,794
     - 12,444
     - 0.1
   * - review
     - pass
     - 21
     - 7,212
     - 3,243
     - 0.2
   * - latency
     - pass
     - 494
     - 19,080
     - 3,092
     - 0.2
   * - late_merge
     - pass
     - 12
     - 41,748
     - 40,984
     - 0.5

The latency run printed these windows against the bounds of *Interface of
ufd_engine*, section Cycle bounds:

.. list-table::
   :header-rows: 1

   * - window
     - cycles
     - bound
     - margin
   * - 0, empty
     - 270
     - 300
     - 30
   * - 1, 240 side contacts
     - 2,200
     - 2,406 (270 + 2,136)
     - 206
   * - 2, one isolated defect
     - 2,913
     - reference
     -
   * - 3, one defect for each lane
     - 3,092
     - 3,155 (2,913 + 242)
     - 63

The workload run prints ``FIGURE window_cycles 2156``, against the limit of
12,800. Its windows take 1,585 to 2,156 cycles. The worst windows of the other
runs are only printed for information, since their output is stalled on
purpose (backpressure) or their growth runs long (dense, sides, late_merge).

The random-start run passes. The resets case also passed from random starts
with ``+verilator+seed+6`` to ``+verilator+seed+9``. Every case also passed
with seeds 21, 22 and 23, which move the link clock's phase and the random
``clu_ready`` patterns.

Checks of the bench itself
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench was seen to fail on wrong expectations. Copies of two cases, each
with one expected record altered, were run on the RTL:

.. list-table::
   :header-rows: 1

   * - altered record
     - bench output
   * - review_six, CLUSTER size of the far defect 1 to 0
     - ``cluster of (round 5 row 25 column 25) has size 1 ..., expected size 0``
   * - review_six, DEFECT (10, 10, 8) given the id of the other cluster
     - defects named in the wrong clusters, one cluster missing and one
       unexpected
   * - config_flush, error flag of WINDOW_END 1 set
     - ``received WINDOW_END window 1 ... error 0 ..., expected ... error 1``

Each ended with ``BENCH FAIL``, and the unaltered case passed. Before the RTL
existed, the bench was brought up on a stand-in of the ports that is not kept.
There the four port assertions and the watchdog were each seen to fire: a
``syn_ready`` left high in reset, a ``clu_valid`` set in reset, a record
changed while stalled, and a core side that stopped reading.

The window budget of the workload run was seen to fail on a copy of the bench
built with the limit lowered to 2,000 cycles. Windows 0, 3 and 4 (2,156, 2,045
and 2,005 cycles) were reported and the run ended with ``BENCH FAIL``. The
generator's check of the late_merge case was seen to fail with the later
defect of the pair moved one round earlier, where the pair meets in round 32.

The cycle bounds were seen to fail on the case ``tests/cases/bad_latency``,
which the generator writes as the latency case with every bound too tight
(250 for the empty window, 1,836 on top for the contacts and 1 for the lanes).
``make test-bench-bounds`` (part of ``make test-own-checks``, which CI runs)
simulates the RTL with the bench on ``latency`` and on ``bad_latency`` in the
team's simulator. ``latency`` must end with ``BENCH PASS``, and
``bad_latency`` must report all three windows over their bounds (270 of 250,
2,200 of 2,106 and 3,092 of 2,914) and end with ``BENCH FAIL``. The case is
not in the run list of sign-off.

Unit benches
------------

Three unit benches check parts of the RTL in Verilator, each against its own
expectations. ``make unit`` runs them on the released RTL, each in its own
folder under build/unit, and ``make test`` runs it, so CI does too.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - target
     - bench
     - result
   * - ``make unit-front``
     - the benches of reset_ctrl, link_fifo, packet_rx, defect_extract and the
       front end, each built on its own
     - 26 of 26 tests, 395 s
   * - ``make unit-core``
     - ten token streams through the core, checked record by record, and two
       injected faults that must each stop the run on its own assertion
     - 12 of 12 runs, 27 s
   * - ``make unit-union-find``
     - nine sections against a model of the table, and four caller mistakes
       that must each stop the run on an assertion
     - 9 of 9 sections, 4 of 4 mistakes caught, 17 s

The results and times are those of CI's ``make test`` on a clean clone of
db0c4ab, on a machine that other jobs kept busy. The front-end benches take
most of the time in their C++ builds, that of defect_extract above all.

A bench passes only when it exits 0 and its verdict lines count at least one
test and no failure. Every caller mistake of union_find must also be reported
as caught. ``make test-unit`` (part of ``make test-own-checks``) runs each
target on stand-in benches in tests/cases/bad_unit, which report failures and
exit 0, and every target must fail and name exactly the failed parts.

The targets were also seen to fail on the design. ``make unit`` ran on a clone
of f492d73 with two faults in the RTL: link_fifo stepping its read pointer by
two, and the union writer taking the first id for both sides of a union. Four
benches failed: tb_link_fifo (1 of 6 passed), tb_front (0 of 4), the core (3
of 12, the two fault runs among the passes) and union_find (1 of 9), and each
target failed. Since 896aca6 the caller mistakes of union_find also run after
a failed main run, and on the faulty RTL all four were still caught.
``make eco2-unit`` holds the patched copy's front-end and core benches to the
same checks (section Release 1.1).

Mutation analysis
-----------------

The function check of sign-off on the working tree with the twelve runs above
(``signoff run signoff/ufd_engine.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/function``, with
the same draw as before) catches 29 of the 30 mutants drawn over all modules
(96.7%, at least 85% needed) and 16 of the 20 drawn in control logic (80%, at
least 70% needed), with two of each proved equivalent. The latency run caught
mutants 29 and 100. The same run reaches 99.57% of the lines (1,620 of 1,627)
and 98.95% of the branches (661 of 668). With the runs before the latency case
the check caught 28 of the 30 and 15 of the 20, and before the late_merge case
27 of the 30.

Each survivor of that earlier check ran on the ten cases that existed then,
with the mutant build of the check, and mutants 25 and 99 also on the
random-start run, and the RTL around each was inspected. Mutant 2 is a wrong
cluster and is now caught. The late_merge case also caught it at seeds 1 to 9.
The other seven change nothing at the ports but the number of cycles, or
nothing at all:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - effect at the ports
   * - 2
     - lane 2, radius of the second entry of a query loses bit 5 in the row
       bound of the distance test
     - A pair that lane 2 tests against a second entry whose radius is 32 or
       more is missed, so clusters are wrong after growth round 32. No case
       grew that far with a pair. Caught by late_merge, where the pair takes
       the future-edge code (8) instead of none (15).
   * - 25
     - row directory, index bank 2 requested at every read of class 1
     - An extra read of bank 2 during the directory build, in a cycle where
       the bank is free. Its data is taken by no unit. No cycle changes in
       any run. Not observable.
   * - 29
     - lane 1, lower row bound does not rise on the lines after the defect's
       round
     - Lane 1 walks rows outside the ball. The distance test is exact, so
       those rows give no candidate, and only the cycles change. Caught by
       the latency run, where the window with one defect for each lane took
       3,406 cycles, 493 more than the isolated defect against a bound of
       242 (the design: 3,092, 179 more).
   * - 95
     - lane 2 takes a defect only while its second context is free
     - Lane 2 refuses some defects that another lane then takes. It shows
       only when lane 2 is offered a third defect while its second still
       drains. The latency windows took 2,214 and 3,097 cycles (design 2,200
       and 3,092), within their bounds. Survivor.
   * - 99
     - row directory, ``flight_valid`` not reset
     - The register is a three-stage shift of a request that is 0 throughout
       a core reset, so it is clear three cycles into every reset, far within
       the minimum length of 64 ns. No cycle changes in any run, also from the
       random start. Not observable.
   * - 100
     - find engine 0 is free only when idle, never at the cycle its result is
       taken
     - The union writer cannot start its next request on the same cycle, so
       each back-to-back request waits one cycle. Caught by the latency run,
       where the 240 side contacts took 2,439 cycles against a bound of 2,406
       (the design: 2,200).
   * - 107
     - the candidate arbiter's turn moves when no candidate is loaded instead
       of when one is
     - Only the order in which the lanes' candidates reach the union writer
       changes. Clusters are the connected components of a round's pairs, so
       the records do not change. The latency windows took exactly the
       design's cycles. Survivor.
   * - 111
     - the write token of the find engines is reloaded every cycle, to none
       when no write waits
     - A waiting write can lose the token for a cycle before its grant. The
       written data always comes from the token holder, so no entry is
       corrupted. The isolated defect of the latency run took 2,918 cycles
       (design 2,913) and the lanes' window 3,097 (3,092), 179 more in both.
       Survivor.

The workload's worst window went from 2,156 cycles to at most 2,200 (mutant 95)
in the earlier runs, far below the specification's 12,800. The latency case
bounds four small windows from the specification's stated latencies and rates
(*Interface of ufd_engine*, section Cycle bounds), and two of the five slower
mutants break those bounds. No stated latency reaches the other three:

* Mutant 95 changes how a lane overlaps one walk with the drain of the
  previous one, and the specification gives the lanes' slot rate but not that
  overlap. On directed windows outside the run list, built with the mutant
  build of the check, it added at most 126 cycles (4.5%, 240 defects in chains
  of eight rounds) and 32 cycles (4%, twelve defects growing four rounds),
  while the lanes walk small balls well below the slot rate in the design as
  well.
* Mutant 107 only reorders the union writer's requests. The specification
  makes the clusters independent of that order and the writer serial, so no
  stated rate changes. The same windows differed from the design by 5 cycles
  at most, in either direction.
* Mutant 111 costs at most one cycle for a grow or compression write, whose
  rate the specification does not state. The same windows differed by at most
  8 cycles.

These three, and mutants 25 and 99, remain survivors of the check.

Release 1.1
-----------

The patched copy of release 1.1 (build/eco2/src) carries its own testbench,
model and cases, and ``ufd_engine_eco2`` is verified on them. The testbench
also prints the causes in each WINDOW_END, and with ``+records`` it lists
every record it takes with its core cycle. Its run list is the one above with
run causes in place of run errors, to stay at twelve runs. Case causes starts
with every step of the errors case and goes on with 37 sequences:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - sequences
     - what they show
   * - each cause alone: a round gap, a wrong first round, a cut by a header,
       a cut by a link reset, an illegal CONFIG, an unknown kind, stray beats
     - one bit in its own window
   * - a cut reload round, a cutting header with a wrong round number
     - bit 3 only, never bit 2
   * - a cutting header of unknown kind, a cutting illegal CONFIG
     - bit 3 in the cut window, bit 5 or 4 in the next window sealed
   * - a non-ending event, then a restart or a cut in the same window
     - two bits in one record
   * - several events while no window is open, also across streams and
       around FLUSH
     - all bits in the next window sealed
   * - an ending event whose token seals the window, and an error event right
       after the ROUND_END that seals
     - the bit in the sealed window, and in the next one
   * - events while both queue entries are full and the record port stalls
     - the bits of the window being filled, not of the queued ones
   * - core, link and both resets between causes and in mid-packet, and an
       event in the first cycle after each reset ends
     - causes cleared by a core reset, a link reset in a packet seen as a cut
       and the event after the reset kept

The generator checks the cause bits of 58 WINDOW_END records of case causes
against values written from the rules in *Interface of ufd_engine*, section
Error and overflow flags, independently of the model. The other cases keep
their steps, and their expected records differ from the released ones only
in bits 5:2 of the WINDOW_END records with an error (5 in errors, 28 in
resets, 1 each in review and sides).

``make eco2-compare`` runs every case of the copy on the released RTL and on
the patched RTL, both with the patched testbench and ``+records``, in the
simulator. The two record streams must agree in order, content and core cycle
except for bits 5:2 of WINDOW_END records. ``make test-eco2-compare`` must see
it fail on the patched RTL with a broken past-edge bit and on a log cut short.

Results of the sign-off run of ``ufd_engine_eco2`` on the working tree of
b20cf17 (``signoff run signoff/ufd_engine_eco2.toml -j 6``, every check but
the record passed):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass on the patched RTL, 16 of 16 items
   * - stream comparison
     - 14 of 14 runs equal, 11,775 records, 78 WINDOW_END records differ in
       bits 5:2 alone (44 in causes)
   * - coverage
     - 99.58% of the lines (1,640 of 1,647) and 98.97% of the branches (670
       of 677)
   * - mutants
     - 29 of 30 over all modules and 17 of 20 in control logic, two of each
       proved equivalent
   * - gate-level runs
     - every run on the patched synthesis and the ECO's netlist, from three
       random starts and from all ones
   * - unit benches
     - ``make eco2-unit``: the benches of reset_ctrl, link_fifo, packet_rx,
       defect_extract and the front end (26 tests) and of the core (12 runs)
       pass on the patched RTL. Those of packet_rx, defect_extract, the front
       end and the core drive and check the new pins.

The draw of the patched RTL holds one mutant in the new logic, the write
enable of ``queue_cause`` stuck at 1, which run causes catches. Its survivors
are the released ones under other numbers: 25 and 99 (not observable), 95
(cycles only) and 108, the candidate arbiter's turn (107 above). Released
mutant 111 is not in this draw.

Release 1.4
-----------

``ufd_engine_lp`` runs release 1.1's testbench, model and cases unchanged on
the gated RTL (build/lp/src). Three checks of the project's own cover the
gating.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it shows
   * - ``make gating-proof`` (tests/gating)
     - For each bank group (index, directory, root table, FIFO read side),
       with every input but the clocks and resets free, that the gate's clock
       pin rises at every core edge, that a macro's ce (ren) before an edge
       implies the gate's enable before it, and that the macro's clock pin
       then rises. The clock gate cell is modelled as a latch open while the
       clock is low and an AND; the FIFO's two clocks run free of each other.
       Each group holds by k-induction over 8 steps of the global clock, and a
       cover reaches an access 3 to 5 steps after reset.
   * - ``make test-gating-proof`` (tests/cases/bad_gating.patch)
     - The index banks' enable taken a cycle ahead, from the crossbar's
       request instead of ``bank_ce``, fails that group's property 5 steps
       after reset, and the three other groups still hold.
   * - ``make gating-count``
     - Case latency (seed 11) with a monitor bound to every macro wrapper:
       each SRAM bank is clocked at exactly the edges with ce high, and each
       FIFO read clock at exactly the edges with ``beat_valid`` or a beat at
       the head, which include every read. A clock kept running, or an access
       on a stopped one, fails it.
   * - ``make test-gating-count`` (tests/cases/bad_gating_count.patch)
     - The root-table banks' enable tied high fails the eight root-table
       banks and nothing else.
   * - ``make lp-compare``
     - Every case on release 1.1's RTL and on the gated RTL, with
       ``+records``: the streams must agree in order, content and core cycle,
       with no exception. ``make test-lp-compare`` sees the exact comparison
       fail on the released and release 1.1 RTL, which differ in the cause
       bits alone.

The RTL's own assertions (``a_clocked_access`` in the three SRAM groups and
``a_clocked_read`` in ``link_fifo``) state the same rule in every simulation;
the proof reads the RTL without them, since the formal front end does not
take their form, and checks the rule at the cells' pins instead.

Mutants that only keep a clock running change no record, so sign-off's
function checks cannot see them; ``make gating-count`` fails on them. Results
of the release run of ``ufd_engine_lp`` (run record *Release 1.4*):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass on the gated RTL at 1.0 ns, 16 of 16 items
   * - stream comparison against ``ufd_engine_eco2``'s RTL
     - 14 of 14 runs equal, 11,775 records, no difference at all
   * - coverage
     - 99.58% of the lines (1,648 of 1,655) and 98.97% of the branches (674
       of 681)
   * - mutants
     - 29 of 30 over all modules and 17 of 20 in control logic. The draw
       holds one mutant in the enable logic, mutant 104 (root-table bank 5's
       enable with ``init_valid | slot_any`` inverted), which stops accesses
       and run config_flush catches; mutant 19 (a gate's test enable stuck at
       0) was set aside by sign-off's rule for scan mode. The survivors are
       the released ones under this draw's numbers: 25 and 99 (not
       observable), 95 (cycles only) and 109, the candidate arbiter's turn.
       None is in the enable logic.
   * - gate-level runs
     - every run on the synthesis and the routed netlist, from three random
       starts and from all ones
   * - gating proof and count (CI on d3e3bac)
     - 4 of 4 groups hold; the count passes on case latency, and on the
       workload every SRAM bank is clocked at exactly its 1,885 to 5,584
       accesses (1.0 to 3.1% of the cycles); both bad inputs fail as
       intended

Not checked
-----------

* The scan ports are held at 0, but for ``scan_mode`` in the link reset of run
  resets_scan, and ``scan_out`` is not read. The scan chains are checked by
  their own shift simulation.
* The bench cannot see when the logic behind a port enters or leaves reset. It
  checks that each port is closed from half the minimum reset length until the
  release, and that the first beat offered after the release is taken and
  used.
* Window cycles are bounded only for the workload (12,800) and for the six
  windows of the latency_wrap run. The survivors answered as cycles only in
  section Release 1.6 change cycles that no stated latency bounds.
* The internal nine-cycle bound on lane queries (R10) is an assertion inside
  the RTL, not in this bench, which reaches no signal inside the design.

Release 1.5
-----------

``ufd_engine_spare`` runs release 1.4's RTL, testbench and cases unchanged,
and its netlist is the power recovery's. ``ufd_engine_metal`` runs the copy
under build/metal/src, with the idle beat in the RTL, the model, the bench and
the cases (eco/README.rst, section Idle beats).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it shows
   * - ``make metal-idle``
     - Each idle case (idle_between, idle_inside, idle_stray, idle_config,
       idle_stall) and its twin without idles on the idle-beat RTL, with
       ``+records +link_trace``. The idles take the place of cycles with
       ``syn_valid`` low, so every real beat keeps its link cycle. The record
       streams must agree in order, content and core cycle, and ``syn_ready``
       must change at the same link cycles, which matters at the CONFIG that
       waits for the window queue and at the engine's stall. idle_between also
       sends one header of each kind ``4'hB`` to ``4'hE``, in windows 0 to 3,
       and each of those windows must show the error flag and cause bit 5.
   * - ``make test-metal-idle``
     - The same runs on the RTL of release 1.4 must differ from their twins,
       and only after the first idle beat that the link took, while every twin
       passes its expected records.
   * - ``make metal-compare``
     - Every case of release 1.4 on the power recovery's and the idle-beat
       RTL, exactly, as ``make lp-compare`` does.
   * - ``make fabric-check``
     - The reach of every spare master, and each spare flop's clock through
       buffers alone to the ``core_clk`` port (Specification of ufd_engine,
       section Spare-cell fabric of release 1.5).
   * - ``make test-fabric-check``
     - The layout with the group removed that leaves the widest hole fails on
       reach alone, and with a spare flop moved behind the nearest clock gate
       fails on that flop's clock alone.
   * - ``make scan-shift`` of each level
     - Every chain shifts, the 54 spare flops included.

Sign-off's bench takes at most 12 runs, so run causes_idle, the causes case
followed by the idle cases, takes the place of run causes in the copy's
design.json. The errors and causes cases send ``4'hB`` and ``4'hE`` where the
earlier cases sent ``4'hF``, with their expected records unchanged.

The default mutant draw of the idle-beat RTL is the power recovery's and holds
no mutant in ``link_fifo``'s write enable. The mutant that matters, the idle
term removed, is the RTL of release 1.4 itself, which ``make test-metal-idle``
and run causes_idle fail. Seed 5 draws mutant 17, ``write_enable`` stuck at 0,
which run review catches (``make metal-mutants-enable``). That draw catches 23
of 30 over all modules, under the bar of 26. Its survivors (12, 18, 22, 23, 27,
30, 31 and control mutant 90) lie outside ``link_fifo`` and were not analysed
one by one at this release; section Release 1.6 answers each of them.

Release 1.6
-----------

Release 1.6 changes no RTL and no layout. It strengthens the bench and its
cases against the survivors of seven mutant draws on each of the four RTL
sets, and measures the bench over those draws.

Draws
~~~~~

The four sets are the released RTL (``ufd_engine``, ``ufd_engine_eco``), the
error-cause RTL (``ufd_engine_eco2``, ``ufd_engine_dense``,
``ufd_engine_fast``), the gated RTL (``ufd_engine_lp``, ``ufd_engine_spare``)
and the idle-beat RTL (``ufd_engine_metal``). Each is drawn by sign-off's own
mutants check at its default draw and at ``--seed`` 1 to 6, seeds fixed before
any draw was run (``make draws``, each draw in its own folder under
build/draws, four side by side at four threads; ``make draw-table`` writes
the table from their reports). A draw comes from each expression's own text,
so one seed draws nearly the same mutants in every set, and the 28 draws are
about seven samples of the bench, not 28. The table gives no rate at any other
draw.

On the release commit f608501 (run record *Mutant draws of release 1.6*),
the draws catch:

.. list-table::
   :header-rows: 1

   * - set
     - over all modules, default and seeds 1 to 6 (of 30)
     - pooled
     - in control logic (of 20)
     - pooled
   * - released
     - 29, 30, 28, 28, 29, 25, 29
     - 198 of 210 (94.3%)
     - 16, 16, 19, 18, 16, 19, 18
     - 122 of 140 (87.1%)
   * - error-cause
     - 29, 30, 28, 28, 29, 25, 29
     - 198 of 210 (94.3%)
     - 17, 16, 19, 18, 16, 19, 18
     - 123 of 140 (87.9%)
   * - gated
     - 29, 30, 28, 28, 29, 26, 29
     - 199 of 210 (94.8%)
     - 17, 16, 19, 18, 16, 19, 18
     - 123 of 140 (87.9%)
   * - idle-beat
     - 29, 30, 28, 28, 29, 26, 29
     - 199 of 210 (94.8%)
     - 17, 16, 19, 17, 16, 19, 18
     - 122 of 140 (87.1%)

Every draw meets the bar of 14 of 20 in control logic. Over all modules every
draw of the gated and idle-beat sets meets the bar of 26 of 30, and seed 5 of
the released and error-cause sets catches 25, one under it. Each set's worst
draw is seed 5 (25, 25, 26 and 26 of 30), and each pooled rate is under the
aim of 96%. With the bench of release 1.5 the same draws caught 189, 190, 191
and 191 of 210, with seeds 3 and 5 under the bar in every set
(runs/draws_1_5_bench.txt).

Survivors
~~~~~~~~~

The draws of the release 1.5 bench, on the development build of 249a463
(runs/draws_1_5_bench.txt), left 43 places and changes, merged over draws and
sets. Each was run on the 12 runs and on directed windows with the draw's own
mutant build, and the RTL around it was read. The answers:

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 50

   * - place
     - mutants (set/seed#number)
     - change
     - effect and answer
   * - S01
     - all four sets, default #25
     - ``row_directory``: bit 2 of the index request OR stuck at 1
     - An extra read of index bank 2 during the directory build, which no
       unit takes; the 12 runs keep their cycles. The proof on ``ufd_core``
       (abc pdr) was undecided after 601 s. Survivor.
   * - S02
     - all four, seed 5 #17 (#18 idle-beat)
     - ``candidate_arbiter``: the turn after lane 3 goes to lane 1
     - Only the order of union requests changes, -98 to +149 cycles on the
       runs. Cycles only: the clusters are independent of union order
       (*Specification of ufd_engine*, section Function).
   * - S03
     - all four, seed 4 #7 (#8)
     - ``candidate_arbiter``: bit 0 of a constant in ``l >= turn``
     - The pick is still a requesting lane and drives both the ready and
       the registered pair, so no candidate is lost or repeated. Cycles
       only, as S02.
   * - S04
     - idle-beat, seed 3 #104 (control)
     - ``candidate_arbiter``: ``union_valid`` resets to 1
     - One stray union request after every core reset. From any state
       reached by operation it changes nothing (core resets 2 to 70 blocks
       after a 320-defect window). From a random power-up state, case review
       with ``+verilator+rand+reset+2`` hangs at 5 of 8 simulator seeds. No
       run but resets seed 5 starts from a random state. Survivor.
   * - S05
     - all four, seed 2 #5
     - ``candidate_arbiter``: bit 0 of a constant in the turn's wrap test
     - Order only. Cycles only, as S02.
   * - S06
     - all four, default #107 (#108, #109)
     - ``candidate_arbiter``: ``load`` inverted as the turn's condition
     - Order only. Cycles only, as S02.
   * - S07, S08
     - all four, seed 5 #22
     - ``union_find``: the root hint's clock stuck at 0
     - The hint registers keep their power-up value. From the check's
       all-ones start that is id 0x7FF, which no entry uses, so finds walk
       one hop further (+702 cycles in the member section). From another
       power-up value a find could take a wrong root; the dense case from
       random starts caught it at 1 of 6 simulator seeds, which was not
       taken as a test. Survivor.
   * - S09
     - all four, seed 2 #13
     - ``defect_extract``: the FLUSH token dropped behind an ABORT or
       RESTART of the same beat
     - The ABORT or RESTART already ends the stream, so the FLUSH would do
       nothing. 38 of 224 beats of a directed window are taken 2 to 376
       cycles earlier, every record at its cycle. Cycles only: the interface
       leaves the time at which ``syn_ready`` takes a beat free (*Interface
       of ufd_engine*, section Ports).
   * - S10
     - all four, seed 2 #90 (control)
     - ``dispatcher``: the read pointer's wrap test stuck at 0
     - Two extra reads of slots 510 and 511, which are never written and
       read as consumed; dense takes 33 cycles fewer. Cycles only from the
       bench's start; from random memory contents a stray defect could
       follow. Survivor.
   * - S11
     - all four, seed 6 #11
     - ``dispatcher``: bit 9 (the lap) of class 3's read end stuck at 0
     - About 510 extra reads in every search round once a range ends in the
       second lap. Caught by run latency_wrap (class-3 wrap): window 2 took
       19,444 cycles against its bound of 3,153.
   * - S12
     - all four, seed 3 #10 (#11)
     - ``find_pass``: a member's sent flag never cleared
     - Every committed member after one that left ahead of its index
       write-back is dropped. Caught by run config_flush_members (members
       during appends): 11 defects of 168 received in window 0.
   * - S13
     - all four, seed 1 #109 (#110)
     - ``find_pass``: bit 15 of ``tag_fields`` write select stuck at 1
     - Tag 15 is never allocated, since at most 12 finds are in flight (the
       highest tag seen was 11). No effect found, not proved. Survivor.
   * - S14, S17
     - all four, seed 5 #30; seed 6 #108
     - ``growth_lane`` 3: the prepared line's registers load when not
       needed
     - The extra loads write the value the register holds, and it is
       reloaded before any read; the runs keep their cycles. Proved
       equivalent on ``growth_lane`` (lane 3) by ``make mutant-proofs``
       (smtbmc z3, k-induction at depth 4, 119 s and 111 s) under the
       caller rule that ``distance`` changes only while the lane is idle,
       which ``window_ctrl`` keeps by taking a CONFIG only with an empty
       window queue; the rule itself is not proved. Sign-off's own proof is
       undecided, so both stay in the draws' count.
   * - S15
     - all four, seed 3 #30 (#31)
     - ``growth_lane`` 0: bit 6 of the context root inverted
     - The lane drops a candidate whose root differs in bit 6 alone. Caught
       by run review_roots (root bit 6): a pair takes code 8 instead of 15.
   * - S16
     - all four, default #95
     - ``growth_lane`` 2: ready only while its second context is free
     - Lane 2 takes fewer defects, up to +3,762 cycles (dense); the
       workload's worst window goes to 2,200 cycles of 12,800 and the
       latency windows keep their bounds (2,214 of 2,406; 3,097 of 3,155).
       Cycles only: lane timing is free (*Specification of ufd_engine*,
       section Function).
   * - S18
     - all four, seed 1 #100 (#101)
     - ``lane_xbar``: the appender no longer held off in the dispatcher's
       period of bank 5
     - Dispatcher and appender are both granted the bank; the dispatcher's
       read returns another entry. Caught by run long_rows_appends (class-2
       appends during the search): 164 clusters of 168.
   * - S19, S20
     - all four, seed 4 #102, #100 (control)
     - ``lane_xbar``: lane 0's index use claimed in every cycle
     - The service slot of bank 7 or 5 is blocked while lane 0 reads an odd
       slot; the owning lane always wins. -96 to +633 cycles. Cycles only:
       the appends and the dispatcher take free slots at no stated rate
       (*Specification of ufd_engine*, section Window sequence).
   * - S21
     - all four, seed 3 #95 (control)
     - ``lane_xbar``: ``app_turn`` reset value stuck at 0
     - The dispatcher keeps priority; appends only wait. The runs keep
       their cycles, the sections move by -8 to +38. Cycles only, as S19.
   * - S22
     - all four, seed 3 #102 (control)
     - ``lane_xbar``: ``app_req[2]`` inverted
     - The double grant of S18 on bank 2. Caught by run long_rows_appends
       (class-1 appends): 160 clusters of 168.
   * - S23
     - all four, seed 6 #13
     - ``packet_rx``: ``rx_valid`` stuck at 1 into ``defect_extract``
     - Every event bit and every use of the accept also needs a real event.
       Proved equivalent on ``packet_rx`` with ``defect_extract`` (smtbmc
       z3, depth 4, 12 s), assuming only a first core reset. It stays in the
       draw's count.
   * - S24
     - all four, seed 3 #3 (#4)
     - ``reset_ctrl``: the hold term of ``link_closed`` removed
     - Differs only for a reset pin low for less than 40.8 ns, against the
       64 ns minimum; a unit bench of 32,000 legal resets showed no
       difference. A proof on ``reset_ctrl`` with its synchronizers (both
       pins low from power-up, every pulse at least 20 link edges) passed
       with abc pdr in 217 s when run alone, but was undecided at its
       600 s limit in ``make mutant-proofs`` beside other proofs, so it is
       not kept. Survivor.
   * - S25
     - all four, seed 5 #90 (control)
     - ``reset_ctrl``: ``releasing`` lasts one cycle
     - ``syn_ready`` reopens up to one core cycle sooner, still after the
       core is out of reset; -200 to +55 cycles. Cycles only: the interface
       keeps the ports closed while either domain is in reset and bounds the
       reopening only from above, at 40.05 ns (*Interface of ufd_engine*,
       section Resets), and S25 keeps both.
   * - S26
     - all four, seed 5 #31
     - ``reset_ctrl``: the ``3'b110`` item of the hold decode reads
       ``3'b100``
     - ``core_hold`` and ``core_rst`` toggle until the acknowledgement
       drops, so ``syn_ready`` reopens up to 17 ns later (46.3 ns against
       29.3 ns); up to +287 cycles. This breaks the reopening bound of
       40.05 ns, which the testbench does not check. Survivor.
   * - S27
     - all four, seed 3 #23 (#22)
     - ``reset_sync``: the scan-mode path of the link reset stuck on
     - With ``scan_mode`` high the link side stays in reset. Caught by run
       resets_scan (link reset in scan mode): watchdog, no transfer.
   * - S28
     - all four, seed 5 #23
     - ``reset_sync``: ``link_rst_n`` ignored in scan mode
     - The link port stays open during a link reset. Caught by run
       resets_scan: a beat taken while a reset is asserted.
   * - S29
     - released, seed 1 #8
     - ``row_directory``: bit 1 of an entry's round lost in the commit test
     - Invisible when windows start on a multiple of 4 rounds. Caught by run
       config_flush_members (class-1 commit at W = 12): the pair is
       committed one window early.
   * - S30
     - all four, seed 5 #12
     - ``row_directory``: the row FIFO's credit misses one read in flight
     - A fifth row overwrites the class's first row during the clear.
       Caught by run long_rows_appends (row FIFO during the clear): 9
       clusters of 8.
   * - S31
     - all four, default #99 (control)
     - ``row_directory``: ``flight_valid`` loses its reset
     - Proved equivalent on ``row_directory`` by ``make mutant-proofs``
       (smtbmc z3, k-induction at depth 4, 319 s), with every reset held for
       4 of its 51 minimum core edges. Sign-off's own proof is undecided, so
       it stays in the draw's count.
   * - S32
     - all four, seed 4 #2
     - ``spatial_index``: bit 4 of a constant in class 1's free count
     - Class 1 holds 494 entries instead of 510. Caught by run
       late_merge_room (class room): a row of 20 dropped, overflow set.
   * - S33
     - all four, seed 3 #109 (control)
     - ``spatial_index``: ``alloc`` stuck at 1 as the condition of the
       extract round
     - The window controller hands over a new round only while the appender
       is idle, so the held round never changes within a row. No effect
       found, not proved. Survivor.
   * - S34
     - released and error-cause, seed 5 #16
     - ``row_directory``: directory bank 3's enable stuck at 1
     - The request registers load only with a request, so the bank repeats
       its last access of the same word; the build's clear erases anything
       earlier. Proved equivalent on ``row_directory`` with a model of each
       copy's bank-3 macro (smtbmc z3, depth 3, 233 s), with ``scan_en`` at
       0 and the caller rule that after a core reset bank 3 reads a word
       only after writing it (the build clears every bank before the lanes
       read), which is not proved. Set aside at the gated levels, whose
       wrapper has the kit RAM's pins; a survivor in the draws' count
       elsewhere.
   * - S35, S36
     - all four, seed 6 #91 (control); seed 3 #11 (#28)
     - ``uf_bank``: fixed grant priority; one engine never preferred
     - Only the grant order changes. Cycles only: the find engines are
       interleaved over the banks at no stated order (*Specification of
       ufd_engine*, section Union-find unit).
   * - S37
     - all four, seed 1 #98 (#99, control)
     - ``uf_find_engine`` 1: ``free`` also high while it holds a result
     - Used only while the engine is idle or takes its result, where both
       agree under union_find's caller rules. No effect found, not proved.
       Survivor.
   * - S38, S39
     - all four, seed 4 #98 (control); seed 1 #101 (#102, control)
     - ``uf_find_engine``: path compression shortened or off
     - Paths stay longer and later finds take more hops; the roots are the
       same. Cycles only: the specification states no rate for the finds
       that compression shortens (*Specification of ufd_engine*, section
       Union-find unit).
   * - S40
     - all four, seed 5 #27
     - ``uf_find_engine`` 6: the hint used when not valid
     - A find takes an old root entry and writes the old size back. Caught
       by run review_roots (root hint under load): a cluster of size 6
       instead of 16.
   * - S41
     - released, default #111 (control)
     - ``union_find``: the write token reloaded in every cycle
     - A waiting write can lose the token for a cycle; latency window 3 went
       from 3,092 to 3,097 cycles against 3,160. Cycles only: the rate of
       grow and compression writes is not stated.
   * - S42
     - all four, seed 4 #92 (control)
     - ``window_ctrl``: ``aborting`` not cleared by the abort
     - A second abort with no row since the first skips a restore that has
       nothing to undo, one cycle earlier. Cycles only.
   * - S43
     - all four, seed 1 #104 (#105, control)
     - ``window_ctrl``: bit 11 of the window number stuck at 0
     - Only a core reset restarts the numbering, so window 2,048 needs 2,049
       streams, 543,000 cycles (about 5 s a run on the RTL and far longer at
       gate level). A long counter that no short run reaches. Survivor.

New sections
~~~~~~~~~~~~

Sign-off's bench takes at most twelve runs, all in use, so each new section
joins a run of a case that it extends (section Runs). The generator builds the
sections from the reference model like any case and checks that the released
records are a prefix of the extended case's.

.. list-table::
   :header-rows: 1
   :widths: 22 20 42 16

   * - section
     - run
     - what it sends
     - answers
   * - class-1 commit
     - config_flush_members
     - W = 12, a class-1 pair in round 6, past the commit boundary of window 0
     - S29
   * - members during appends
     - config_flush_members
     - window 0 of 168 committed defects, and dense rounds every 70 link
       cycles after its seal, so appends hold the index banks through its
       output pass
     - S12
   * - link reset in scan mode
     - resets_scan
     - ``scan_mode`` high, a short stream, a link reset between two streams
     - S27, S28
   * - row FIFO during the clear
     - long_rows_appends
     - a pair as class 0's first row, then six single-defect rows of class 0
       while the directory banks are cleared
     - S30
   * - appends during the search, classes 1 and 2
     - long_rows_appends
     - four 16-round streams at W = 32 with every side enabled, side defects
       and inner pairs in every row of one class, paced so that each
       stream's appends overlap the search of the window before
     - S22, S18
   * - root bit 6
     - review_roots
     - three windows in which lane 0 takes a defect whose partner's root
       differs from its own in bit 6 alone, ending 0, 1 and 2 link cycles
       apart
     - S15
   * - root hint under load
     - review_roots
     - a five-defect cluster whose root takes the hint, ten defects that join
       it and keep every find engine busy in the next sweep, three times
       with the first beat 0, 2 and 4 link cycles later
     - S40
   * - class-3 wrap
     - latency_wrap
     - 508 entries into class 3, then the latency case's one-defect and
       four-defect windows, whose class-3 range ends past the wrap, with the
       four-defect window's bound of *Interface of ufd_engine*, section Cycle
       bounds
     - S11
   * - class room
     - late_merge_room
     - classes 0, 2 and 3 filled to 500 entries and class 1 to 480, then a
       class-1 row of 20, which still fits its 510 slots
     - S32

Each section passed on every set's unmutated design and failed on the mutant
of every set whose draw holds it, at every seed of the runs tried and, for the
sections that race with the slot schedule (appends, root bit, root hint), at
other link phases too.

Two checks of the bench were made stricter:

* A segment whose expected windows had all arrived before its closing reset is
  now compared as the last segment is, so a record after its last WINDOW_END
  fails. Before, only the received windows of a segment that ended in a reset
  were compared, which let the extended cases' released part lose the end
  checks it had as a whole run. ``make test-bench-bounds`` runs case
  bad_segment, whose expected records hold one record more before its first
  reset, and the bench must name that segment alone; the bench of release 1.5
  passes it.
* The runs' budget in the design description falls from 40 s to 30 s, so that
  the bench cannot grow silently. The function checks of the four sets, side
  by side at four threads each on the development build, took 9.1, 10.9, 10.1
  and 12.1 s for the twelve runs (5.2 to 11.0 s at release 1.5, in its
  release run's three lanes).

Proofs
~~~~~~

``make mutant-proofs`` proves mutant 99 (S31) on ``row_directory``: the
released unit and a copy with ``flight_valid``'s reset removed
(tests/mutants/flight_valid_reset.patch), every output compared in every
cycle from a shared power-up state, the four directory macros cut out with
their pins compared, and every reset held for 4 core edges of the 51 that the
minimum reset gives. abc pdr did not finish in 10 minutes; smtbmc z3 proves it
by k-induction at depth 4, with lemmas that are proved, not assumed, in
319 s. ``make test-mutant-proofs`` puts a caught mutant (directory bank 3's
write enable stuck at 0) in place of the mutation, which fails at step 0. A
proof of mutant 25 (S01) on ``ufd_core`` was run from a scratch copy with abc
pdr and was undecided after 601 s, so 25 stays a survivor and has no target.

Four more proofs of the same form answer S34, S23, S14 and S17 (table above).
abc pdr reached its limit on each, and smtbmc z3 proves each by k-induction
with proved lemmas. Three of them rest on a rule of the unit's caller that is
read from the RTL and stated as an assumption, not proved: bank 3 of the
directory is read only at a word written since the last core reset (S34), and
a lane's ``distance`` changes only while the lane is idle (S14, S17). In all,
11 places are caught by the new sections, 16 change cycles only, 5 are proved
to change no output and 11 stay survivors without an answer (S01, S04, S07,
S08, S10, S13, S24, S26, S33, S37, S43). S26 breaks a stated bound that no
run checks. The survivors whose effect was found at no port and that have no
proof (S13, S24, S33, S37) stay survivors, S24 because its proof did not
finish within its limit in ``make mutant-proofs``.

Coverage
~~~~~~~~

``make coverage-compare`` holds every level's recorded run to the line and
branch counts of the release 1.5 build (runs/release_1_5_coverage.txt) and
fails on a branch that was covered then and is not now. No exclusion is used.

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

Not run
~~~~~~~

* The draws were run twice: on the release 1.5 bench (development build) and
  on the release commit's clean checkout. The bench was not drawn again in
  between; its sections were checked against each survivor with the draws'
  own mutant builds.
* No run starts a second time from a random power-up state, which would catch
  S04 and might catch S07; the one random-start run (resets, seed 5) catches
  neither.
* Window 2,048 (S43) is not reached: 2,049 streams take about 543,000 cycles.
* The survivors without a proof keep their reading of the RTL as the only
  evidence of no effect.

Release 1.7
-----------

Release 1.7 mends two faults of the RTL, each seen at the ports:

* The index appender placed a row that missed its home class in the class with
  the most free slots at once, while a sealed window still held slots. The
  rule of *Interface of ufd_engine*, section Spatial index capacity, makes such
  a row wait until the index holds only the window being filled. The row now
  waits as a drop already did.
* A growth lane could issue a row and serve a two-entry job in one cycle, each
  tested against the room count as it stood, so room fell to -1 and the
  candidate queue overran (the lane's assertion ``candidate_room_a``). The
  job's test now counts the issue's two places.

The reference model already followed both rules, so no released record
changes. The error-cause, gated and idle-beat patches apply unchanged on the
mended RTL and carry both mends.

New sections
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - section
     - run
     - stimulus
   * - rows that wait for a sealed window
     - late_merge_room
     - window 0 leaves 505 entries in class 0 and is held by ``clu_ready``
       (READY steps of pattern 2 renewed at every idle block); the next
       stream's first row, ten class-0 defects, then 123 idle blocks, the
       output released and drained; then 2,015 defects that fill class 0 to
       510, class 1 to 495 and classes 2 and 3 to 510, and a last row of 12
       of home class 2 that fits only class 1 (2,037 defects, overflow clear)
   * - two place reservations in one cycle
     - latency_wrap
     - at d = 19, W = 24, sparse defects in rounds 1 to 6 and 103 defects in
       round 7, whose balls reach many round-7 defects at once

The rows of the first section after the wait are pairs spaced across rows and
rounds, not whole rows: whole rows merge most of the window in growth round 1
and keep the union writer busy past the watchdog.

Each section was run with the simulator, the design's assertions on, on the
mended RTL and on the RTL of release 1.6, in every set (runs/release_1_7.txt):

.. list-table::
   :header-rows: 1

   * - run
     - mended RTL, four sets
     - release 1.6 RTL, four sets
   * - late_merge_room
     - BENCH PASS
     - BENCH FAIL: the 12 defects of the last row missing, overflow set in
       WINDOW_END
   * - latency_wrap
     - BENCH PASS, no assertion failed
     - ``candidate_room_a`` fails in the growth lane; the records match

Sign-off's bench runs without the design's assertions, so in sign-off only
the first section fails on the unmended RTL. The second is held by the
simulator's runs of every case in the stream comparisons of ``make signoff``
and CI, and by the room proofs.

A second input of the same fault, three 31-defect rows of class 2 that wait
for a window of 1,920 entries, is not a case. It changes only the slots and so
the cluster ids, which are free at the ports, and the bench compares each
window as a set of clusters.

Room proofs
~~~~~~~~~~~

``make room-proofs`` proves, with smtbmc and yices from reset and every input
free:

* the lane's ``pipe_count_a``, ``candidate_room_a`` and ``job_room_a`` by
  k-induction on each of the four lanes, restated as immediate assertions in
  a checker bound into the unit (the formal front end reads no concurrent
  assertions), with lemmas on room, the job queue and the reset, and every
  reset held two edges or more
* the appender's rule that a row is placed away from its home class, or
  dropped, only in a cycle with no room coming, assuming the window
  controller's rules that tails move only with the appender idle and that a
  loaded head stands at or behind its tail

Cover tasks reach a full candidate queue, empty room, a full job queue, a
placement away from home, a drop and a home placement after a wait. ``make
test-room-proofs`` runs the same jobs on the units of release 1.6: the lane
fails ``room_sign_l`` at step 29 and the appender ``away_after_wait_a`` at
step 7.

Every counter and choice point of the RTL and of the three patches' RTL hunks
was read for a third case of either fault: the row queues, job places,
candidate count, dispatcher and find-pass FIFOs and tags, the arbiter, the
union-find engines and writer, the crossbar grants, the sealed-window queue,
the output stage, the directory scanners, the entry queue and the FIFO write
side. Each has one requester a cycle or a test that counts the other's take.

Not checked
~~~~~~~~~~~

* Liveness of the mended lane: a job now gives way to an issue when room is
  short, and waits at least one more slot of its class. No run or proof
  bounds that wait; the workload's worst window went from 2,156 to 2,157
  cycles at the released levels.
* The lane's proof needs a reset of two edges or more. ``tested_hit`` has no
  reset and is counted without ``tested_valid``, so a reset of one edge while
  a query is at the distance test counts stale hits. The core reset is far
  longer than that.
* The appender's proof rests on the window controller's two pointer rules,
  which are read from the RTL and not proved.
* Of the seven draws of each set, the default draws ran in sign-off and
  seed 5 of the released and error-cause sets again (25 of 30 each, with
  release 1.6's survivors 16, 17, 22, 30 and 31); the other draws were not run
  on the mended RTL.
