Reference model and test cases
==============================

The reference model ``model/ufd_model.py`` is a Python model of ``ufd_engine``
as seen at its ports. It is written from *Interface of ufd_engine* and has no
cycle timing. It reads the steps of a test case (beats, idle time, resets) and
writes the records that the engine must send, in the format that the testbench
reads. It needs Python 3.11 and nothing outside the standard library.

.. code-block:: sh

   python3 model/ufd_model.py tests/cases/workload.stim -o workload.exp --summary
   python3 tests/cases/gen_cases.py            # writes every .stim and .exp
   python3 tests/cases/gen_cases.py --check    # exit 1 if a file differs from the generator
   python3 -m unittest discover -s model
   python3 model/cycle_estimate.py             # window cycles for the workload

Model
-----

The model keeps the state that the specification names: framing, the round
sequence, the previous-round register, the configuration, the open window, the
spatial index with its slots and the two flags. Each window is processed the
moment it is sealed. Growth follows *Interface of ufd_engine*, section
Clustering. Each growth round first gives radius g to the clusters that are
active at its start, then collects every pair and every boundary contact with
those radii, and only then forms the connected components. A unit test checks
this growth function against a direct, slow reading of the rule on 200 random
windows.

Within a window the model writes each committed cluster as one CLUSTER record
followed by its DEFECT records, clusters in the order of their earliest member,
then the WINDOW_END record. The cluster id is the slot id ``{class, slot}`` of
the earliest member. Both choices are free in the specification, and the
testbench compares windows as sets.

A core reset, alone or with the link reset, clears the model and puts the line
``C000000000000000`` into the expected records. A link reset cuts the SYNDROME
packet that is unfinished in the stimulus, if there is one, and does nothing
else.

Readings of the specification
-----------------------------

Where the specification leaves a choice open, the model reads it as follows,
and the RTL must match these readings.

Framing and streams:

* A header that arrives in place of a payload beat first cuts the packet (a
  restart), and is then decoded as a new packet.
* A SYNDROME packet cut after its header alone is a cut packet and restarts the
  stream. A link reset with no packet in progress changes nothing.
* The SYNDROME whose round number causes a restart is itself the first round
  after the restart, so it is the reload round if it completes. After a restart
  the next complete round reloads the register whatever its number, 0 included.
  The next round after it is round 0 of the new stream.
* At the end of a stream only the open window (the next one to be sealed) is
  sealed, with every round committed. A later window whose rounds all lie in
  the open window is not sealed, since it holds no defect.
* The window that a legal CONFIG seals, by ending the stream, still uses the
  old settings. The new distance applies at once to the defect extraction of
  the rounds after the CONFIG.
* A flag whose event comes while no window is open goes to the next window
  sealed, which may belong to a later stream. Stray payload beats after a core
  reset set the error flag of window 0 of the new numbering.

Spatial index:

* A row is one grid row of one round with all its defects, of both types. It
  is stored whole in one class. Its home class is (N + y) mod 4, where N is the
  round number of the SYNDROME header and y the row.
* Each class has 510 slots. An entry holds its slot from its append until its
  window advances: after the WINDOW_END of the window that has the entry's
  round in its first W/2 rounds, or of the window that commits every round at
  the end of a stream. A consumed entry of a carried round therefore holds its
  slot for one more window. The entries of a cut round are removed at once.
* A row goes to its home class when that class has room for the whole row.
  Otherwise the append waits until the index holds nothing but rounds of the
  window being filled, then tries the home class again, then the class with the
  most free slots (the lowest class number on a tie). If that class has no room
  either, the whole row is dropped and the overflow flag is set.
* Since the placement after the wait depends only on the rows of the window
  being filled, the stored rows, the dropped rows and the flag do not depend on
  timing. A row of n defects is dropped only when every class has fewer than n
  free slots. A row holds at most 31 defects, so a row can be dropped only when
  the window being filled already holds 1,920 entries or more. Rows of one
  defect are never dropped below 2,040 entries.

Test cases
----------

``tests/cases/gen_cases.py`` writes every case, with fixed seeds, and runs the
model on it for the ``.exp`` file. The first lines of every generated file are
``//`` comments naming the generator; ``$readmemh`` skips them in Verilator
5.046 and in the simulator. The generator also asserts that each case reaches
what it is written for (for example a home class over 510 in the dense case),
so a change to the model that loses the point of a case stops the generator.
The BOUND step carries a cycle bound for the testbench and does nothing in the
model. The generator computes each bound from the derivation in Interface of
ufd_engine, section Cycle bounds.

Syndromes come from a phenomenological noise model on the check grid of the
specification. Data qubit (y+0.5, x+0.5), with y and x in 0 to d-1, touches
the checks (y, x), (y, x+1), (y+1, x) and (y+1, x+1) that exist at distance d.
An X error flips the type 0 checks among them and a Z error the type 1 checks,
so an error flips two checks of one type, or one at a side. Errors stay in the
data, and a measurement error flips one reported check value in one round. The
other cases place defects directly, as single flips of the syndrome.

.. list-table::
   :header-rows: 1

   * - case
     - rounds
     - content
   * - workload
     - 176
     - d = 31, W = 32, 0.1% X, 0.1% Z and 0.1% measurement errors, one round
       per microsecond (the header waits 303 or 304 link cycles, so round
       starts are 312 or 313 cycles apart), 10 full windows and a cut one,
       then FLUSH, clu_ready always 1
   * - config_flush
     - 42
     - CONFIG (d = 15, W = 16) one link cycle after the round that seals a
       window, while it is sealed; FLUSH mid-stream with junk at non-check
       positions; CONFIG (d = 21, W = 12, all sides) 200 link cycles after a
       seal, while that window grows; rounds at each new setting
   * - dense
     - 64
     - a window of 2,016 defects with 576 in home class 0 (30 rows stored
       elsewhere, none dropped), then a window of 2,112 defects where 36 rows
       are dropped and the overflow flag is set
   * - resets
     - 145
     - link, core and both resets in mid-packet and between packets, the sender
       finishing its packet or going on with its stream (restart), traffic
       right after every reset, and the assertion walked over link cycles 0 to
       7 after a payload beat for each of the three resets
   * - errors
     - 30
     - unknown kinds B to F with junk bits, stray payload beats, eight illegal
       CONFIG packets, a round-number gap, SYNDROME and FLUSH headers in place
       of payload beats, reserved header bits set
   * - backpressure
     - 36
     - clu_ready held low for 2,000 cycles (twice), random 50% and random 10%
   * - sides
     - 45
     - no side for type 1 and a lone type 1 defect at t = 0 (unfinished after
       round 63); every side code 0 to 7; a cut window whose defect has its
       partner in the missing round (future edge); a reload window with a
       defect at t = 0 (past edge)
   * - long_rows
     - 14
     - rows with 3 to 8 defects of one type, and a row with 8 of each type
   * - review
     - 45
     - defects (t, y, x) a1 (10, 10, 10), a2 (11, 10, 10), b (13, 10, 10),
       c (10, 10, 12), e1 (10, 10, 8), e2 (9, 10, 8) and a far defect
       (5, 25, 25), which form two clusters, {a1, a2, b, c} and {e1, e2}
       (windows 0 and 1); then d = 15, W = 8 and a round gap right after the
       round that seals window 2, whose growth takes 14 rounds, so that the
       error flag is on window 3 only
   * - late_merge
     - 32
     - d = 31, W = 32, no side enabled; a type 1 pair (13, 3, 0) and
       (15, 24, 31) that first meets in growth round 33, one round before its
       later defect would reach the future edge, with type 0 defects around it
       so that the pair is searched in a late lane slot
   * - latency
     - 32
     - the four windows of Interface of ufd_engine, section Cycle bounds, each
       drained before the next: an empty window, 240 side contacts in growth
       round 1 (rounds 256 link cycles apart), one isolated defect and one
       defect for each lane, with a BOUND step before each bounded window
   * - bad_latency
     - 32
     - the latency case with every bound too tight, which the bench must fail

Two cases depend on a reading of the steps that the step format leaves open.
The generator puts an IDLE step before every link reset, so that every beat
before it has been read, except in the assertion walk. There the reset follows
a payload beat in mid-packet, and the packet is cut whether or not that beat
was read. Its header and first payload beat are 16 link cycles apart, so the
header has been read. In config_flush the phase in which each CONFIG lands
(seal or growth) comes from the cycle estimate below and is not checked by the
model, whose records are the same in both phases.

Self-test
---------

``python3 -m unittest discover -s model`` runs six tests: two adjacent defects
that merge in round 1 and finish even, a lone defect two columns from the west
side (code 0 in round 4, and code 1 in round 58 with the west side off), the
six-defect case, a lone defect with no side that is unfinished after round 63,
the comparison with the direct reading of the rule, and a CONFIG that applies
only to windows sealed after it. The suite was seen to fail once, with the
six-defect case given a wrong expectation (e1 in the large cluster), and to
pass again with the expectation restored.

Release 1.1
-----------

The patched copy of release 1.1 holds its own model and generator
(build/eco2/src, from the patch in eco/). There the error flag becomes four
cause bits, which WINDOW_END carries in bits 5:2 with their OR in bit 0. Each
event sets its own bit where the released model set the flag, so the
attribution stays as it was. A restart passes on its cause, a round number
(bit 2) or a cut (bit 3), and a cut of a reload packet is a cut. A cutting
header first seals the cut window and is decoded after that, so an unknown
kind or an illegal CONFIG that cuts lands in the next window sealed. 17 more
unit tests, 23 in all, cover each cause, the cuts and the reset. The generator
adds case causes and checks 58 of its WINDOW_END records against cause values
typed in from the interface rules, apart from the model.

Cycle estimate
--------------

``model/cycle_estimate.py`` estimates the core cycles of each window from its
seal to its WINDOW_END. It is an estimate from the model's clusters and a
simple account of the banks, not a measurement, and the testbench figure
replaces it once the RTL runs. It assumes:

* seal: the 1,024 directory entries written over four banks, with the index
  range and root re-initialization in parallel, plus 44 cycles, about 300;
* sweep: one find for every live defect, a hop being one root-table read and
  one steering cycle, eight finds in flight over eight banks with random bank
  conflicts, path compression writes, and the snapshot written back into the
  index entry (read and write);
* search: a slot period of F = 5 cycles (four lane cycles and one service
  cycle). Each active defect visits every row within its radius in (t, y), and
  a row costs one query per two entries, each in a slot of the row's class. A
  lane needs F times its largest per-class query count for each defect, and
  the defects are dispatched to the lane that is free first. The eight-cycle
  query path is added once per round. The single union writer takes 6 cycles
  for every candidate pair and boundary request, both directions of a pair
  counted, and runs beside the lanes;
* output: one find for every live defect, one record a cycle, and the consume
  write into the index.

It leaves out the link FIFO and the front end, appends that compete for service
cycles, stalls from a full candidate queue, the dispatcher's own reads, bank
conflicts inside the slot table beyond the class rule, the advance after the
WINDOW_END, and any back-pressure on the record output.

On the workload (``python3 model/cycle_estimate.py``), every window finishes
growth in two rounds or less, so the search is bound by the union writer and
the lane count hardly matters:

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - worst window
     - defects
     - seal
     - sweep
     - search
     - output
     - total
   * - 3
     - 0
     - 197
     - 300
     - 283
     - 1,315
     - 186
     - 2,084
   * - 4
     - 0
     - 197
     - 300
     - 283
     - 1,290
     - 186
     - 2,059

Both are far below the specification's limit of 12,800 cycles for the
workload's worst window. The same script on the dense case gives about 41,500 cycles (3 lanes)
and 37,400 cycles (4 lanes) for its 2,016-defect window, which is outside the
workload and has no limit.
