Mutant draws of release 1.6
===========================

Every level's function sign-off rests on one bench, and its strength was known
from one mutant draw for each RTL set. These runs draw each of the four sets
seven times with sign-off's own mutants check, before and after the bench of
release 1.6.

Seeds and commands
------------------

The seeds are the default draw and 1 to 6, fixed before the first draw. Each
draw is

    signoff run CONFIG --only mutants [--seed N] -j 4 --out build/draws/SET_SEED

with CONFIG signoff/ufd_engine.toml (released RTL), ufd_engine_eco2.toml
(error-cause RTL), ufd_engine_lp.toml (gated RTL) or ufd_engine_metal.toml
(idle-beat RTL). ``make draws`` runs the 28 draws, four side by side, and
``make draw-table`` writes build/draws/draws.txt and draws.csv from their
reports with scripts/draw_table.py, which fails on a missing or unreadable
report and on a draw under a bar. A draw comes from each expression's own
text, so one seed draws nearly the same mutants in every set: the 28 draws are
about seven samples of the bench.

Before: the bench of release 1.5
--------------------------------

The 28 draws on the development build of 249a463 took 35 minutes, four side by
side (runs/draws_1_5_bench.txt). Seeds 3 and 5 were under the bar of 26 of 30
in every set.

.. list-table::
   :header-rows: 1

   * - set
     - caught over all modules, default and seeds 1 to 6
     - pooled
     - worst draw
     - caught in control logic, pooled
   * - released
     - 29, 29, 28, 25, 28, 22, 28
     - 189 of 210 (90.0%)
     - seed 5, 22 of 30
     - 120 of 140 (85.7%)
   * - error-cause
     - 29, 30, 28, 25, 28, 22, 28
     - 190 of 210 (90.5%)
     - seed 5, 22 of 30
     - 121 of 140 (86.4%)
   * - gated
     - 29, 30, 28, 25, 28, 23, 28
     - 191 of 210 (91.0%)
     - seed 5, 23 of 30
     - 121 of 140 (86.4%)
   * - idle-beat
     - 29, 30, 28, 25, 28, 23, 28
     - 191 of 210 (91.0%)
     - seed 5, 23 of 30
     - 120 of 140 (85.7%)

The survivors came to 43 places and changes, merged over draws and sets. Each
was run with its draw's mutant build on the 12 runs (the command file
mutants/runs/NUMBER.log.cmd beside its log) and on directed windows, and the
RTL around it was read. Their answers are in *Verification of ufd_engine*,
section Release 1.6, and repeated below.

After: the bench of release 1.6
-------------------------------

The 28 draws ran once on a clean checkout of f608501 beside its ``make
signoff``, three side by side at four threads and at a lower priority, in
112 minutes (``make draws DRAW_JOBS=3``; run record *Release 1.6*). Every
draw of the gated and idle-beat sets meets both bars, and so do six of the
seven draws of the released and error-cause sets. Seed 5 of those two sets
catches 25 of 30 over all modules, one under the bar of 26.

.. list-table::
   :header-rows: 1

   * - set
     - caught over all modules, default and seeds 1 to 6
     - pooled
     - worst draw
     - caught in control logic, default and seeds 1 to 6
     - pooled
   * - released
     - 29, 30, 28, 28, 29, 25, 29
     - 198 of 210 (94.3%)
     - seed 5, 25 of 30
     - 16, 16, 19, 18, 16, 19, 18
     - 122 of 140 (87.1%)
   * - error-cause
     - 29, 30, 28, 28, 29, 25, 29
     - 198 of 210 (94.3%)
     - seed 5, 25 of 30
     - 17, 16, 19, 18, 16, 19, 18
     - 123 of 140 (87.9%)
   * - gated
     - 29, 30, 28, 28, 29, 26, 29
     - 199 of 210 (94.8%)
     - seed 5, 26 of 30
     - 17, 16, 19, 18, 16, 19, 18
     - 123 of 140 (87.9%)
   * - idle-beat
     - 29, 30, 28, 28, 29, 26, 29
     - 199 of 210 (94.8%)
     - seed 5, 26 of 30
     - 17, 16, 19, 17, 16, 19, 18
     - 122 of 140 (87.1%)

Each set's pooled rate over these seven draws is under the aim of 96%. The
survivors left are the places answered below as cycles only, the ones whose
effect was found at no port (one of them proved), and S04, S07, S10 and S43,
which only a random power-up state or a very long run would reach: 32 places
and changes, every one of them among the 43 of the earlier draws. The table
of the draws with every survivor is runs/draws_1_6.txt, written by ``make
draw-table``.

Survivors and answers
---------------------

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
       states when the ports may reopen, not how soon (*Interface of
       ufd_engine*, section Resets).
   * - S26
     - all four, seed 5 #31
     - ``reset_ctrl``: the ``3'b110`` item of the hold decode reads
       ``3'b100``
     - ``core_hold`` and ``core_rst`` toggle until the acknowledgement
       drops, so ``syn_ready`` reopens up to 17 ns later (46.3 ns against
       29.3 ns); up to +287 cycles. Cycles only, as S25.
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

Attempts on the draw under the bar
----------------------------------

Seed 5 of the released and error-cause sets keeps five survivors over all
modules: S34 (#16), S02 (#17), S07 (#22), S14 (#30) and S26 (#31). Its draw at
the gated sets holds S34 as set aside by sign-off's rule for the kit RAM's
pins, so those sets reach 26. Three attempts at a better test for the others
were made:

1. S07, the root hint's stopped clock: the dense case from random power-up
   states (``+verilator+rand+reset+2``, simulator seeds 1 to 6) caught it at
   seed 1 alone, since only a power-up hint id that a live defect uses shows
   it. A run tuned to one simulator seed was not taken.
2. S26, the later reopening of ``syn_ready``: *Interface of ufd_engine*,
   section Resets, states when the ports may reopen and how soon they close,
   but no bound on the reopening, so no bound from the specification reaches
   the 17 ns.
3. S02, the arbiter's turn: the specification names the merge round-robin,
   but the clusters are independent of the union order and the writer's rate
   does not depend on which lane it serves, so no stated rate bounds the
   reordering.

S14 and S34 change no output: both are proved equivalent on their units by
``make mutant-proofs`` (table above), which sign-off's count does not see.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - run
     - released
     - error-cause
     - gated
     - idle-beat
   * - release 1.5, in its release run's three lanes
     - 5.2 s
     - 5.6 s
     - 9.0 s
     - 11.0 s
   * - release 1.6, four function checks side by side on the development build
     - 9.1 s
     - 10.9 s
     - 10.1 s
     - 12.1 s
   * - release 1.6, CI on f608501 (three function checks side by side)
     - 7.3 s
     - 7.2 s
     - not run
     - 9.2 s
   * - release 1.6, release run
     - 7.1 s
     - 7.3 s
     - 9.4 s
     - 12.5 s

The time is the sum of the twelve runs' simulation wall time in the bench
check. The design description's budget for the runs fell from 40 s to 30 s.
The mutants item of the function checks took 306, 282 and 295 s in CI (275 s
for seed 5 of the idle-beat set at release 1.5).

Not run
-------

* The draws of the new bench were run once, on the release commit; the
  sections were checked against each survivor with the earlier draws' own
  mutant builds before that.
* No second random-start run was added (S04, S07), and window 2,048 (S43) is
  not reached.
* The proof of mutant 25 (S01) on ``ufd_core`` was undecided after 601 s
  with abc pdr, and smtbmc was not tried on it.
