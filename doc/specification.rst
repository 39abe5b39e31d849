Specification of ufd_engine
===========================

ufd_engine is the union-find clustering engine of one logical patch of the
surface-code decoder, and the decoder chip carries 16 of them. It takes
syndrome rounds of a rotated surface code of distance up to 31 from a 128-bit
link, XORs each round with the one before it to find the defects, clusters the
defects of a sliding window of rounds, and streams the committed clusters to
the frame-update block as 64-bit records. It is closed as one flat ASAP7 block
at 800 MHz (SS, 0.63 V, 100 C, 5% OCV), with about 50,000 placed cells and 22
SRAM macros.

What is seen at the ports is specified in Interface of ufd_engine: ports,
packets, check grid, configuration, streams, clustering, records, flags and
resets. The testbench and the reference model are written from that document,
and where this one reads differently, the interface specification holds. This
document describes how the engine is built to meet it.

Function
--------

A syndrome round arrives as a header beat and eight payload beats on
``link_clk`` and crosses into the core through a 64-beat two-clock FIFO. In the
core the round is XORed with the previous round and masked to the check
positions of the current distance d. The remaining defects are appended, row by
row, to a spatial index kept in (round, row, column) order.

A window holds W rounds (W at most 32) and moves on by W/2 rounds. At W = 32
and one round a microsecond, a new window is sealed every 16 us. After the seal
the engine builds a row directory for the window, clusters its defects in
growth rounds, outputs the committed clusters and advances. The next window
fills the index meanwhile.

Clustering follows Interface of ufd_engine, section Clustering. In the terms
used below:

- Two defects of one check type are at distance
  D = \|dt\| + max(\|dy\|, \|dx\|). Defects of different types never merge.
- A defect at window round t is x, d - x, y and d - y from the west, east,
  north and south sides, and R - t from the future edge, where R is the number
  of rounds in the window (W unless the stream ended first). The first window
  of a stream that began with a reload also has a past edge, t + 1 below the
  defect.
- Each defect starts as a singleton with radius 0 and odd parity. It is
  committed when t is below W/2, or when its window was sealed by the end of
  its stream.
- A cluster is active while its parity is odd and it has no boundary. In growth
  round g each cluster active at the start of the round first takes radius g.
  Two defects of different clusters then merge when at least one of the
  clusters is active and 2D <= r(A) + r(B). A defect of an active cluster
  reaches a side enabled for its type, the future edge or the past edge when
  twice its distance is at most r(A).
- A merge adds sizes, XORs parities, ORs commit flags, keeps the lower boundary
  code and sets the radius to g. Growth stops at the first round that starts
  with no active cluster, or after round 63. A cluster still active then takes
  the future-edge code and the unfinished flag. The radius therefore fits in 6
  bits.
- Committed clusters are output and their defects consumed. The other defects
  are carried into the next window, where they are singletons again.

All decisions of a round use clusters, activity and radii as they stand
after the radius step of that round. The clusters after the round are
therefore the connected components of the earlier clusters and the round's
pairs, whatever the lane timing or the union order. Those only choose which
defect names a cluster and the order of records inside a window, which the
interface specification leaves free. The RTL and the reference model must
agree on all clusters, and the testbench compares each window as a set of
clusters.

Two of these rules shape the hardware. Since a pair merges only if one of its
clusters is active, the search starts only from active defects and does not have
to pair two finished clusters. Since only active clusters reach boundaries, a
finished cluster is not tested again.

Streams and restarts
~~~~~~~~~~~~~~~~~~~~

``packet_rx`` frames packets by bit 127, which is set in every header and clear
in every payload beat. After any reset and after a dropped or unknown packet it
discards beats until it sees a header. A packet cut by a reset cannot shift
the framing.

A stream starts only at round number 0. The expected round is the last one
plus 1, modulo 2^16. The stream restarts on any of these:

- a first round other than 0 after a reset, FLUSH or CONFIG
- a round number that is not the expected one
- a SYNDROME packet cut short by a link reset, or by a header beat in place of
  a payload beat

A restart seals the open window as FLUSH does and sets the error flag. The
defects already appended for a cut round are removed by restoring the class
tail pointers saved at its header. The next complete round only reloads the
previous-round register and yields no defects. A round that restarts the stream
by its number is itself that reload round, and a header that cuts a packet
starts the next packet. The rounds after the reload form a new stream whose
first window has the past edge.

A CONFIG packet ends the stream as FLUSH does. Its settings are applied only
after all earlier windows have sent their WINDOW_END, and they do not change
under a window in process. The error and overflow flags belong to the window
being filled when their event occurs (the next window to be sealed), and the
window after it starts with both clear.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
     - macros
   * - ``link_fifo``
     - link_clk, core_clk
     - two-clock FIFO of 64 beats of 128 bits, Gray pointers, two-flop
       synchronizers
     - 2 x fakeregfile_64x64
   * - ``reset_ctrl``
     - link_clk, core_clk
     - reset synchronizers and the close, stop and acknowledge handshake
       between the two sides of the link FIFO
     -
   * - ``packet_rx``
     - core_clk
     - packet framing, header decode, round sequence check, restarts,
       configuration registers
     -
   * - ``defect_extract``
     - core_clk
     - 960-bit previous-round register, XOR, check mask for d, row tokens to
       the core
     -
   * - ``window_ctrl``
     - core_clk
     - window sequence (seal, directory build, sweep, search, output pass,
       advance), rounds and streams
     -
   * - ``spatial_index``
     - core_clk
     - index banks with their request and return registers, class head and
       tail pointers, row append with the choice of storage class, tail
       restore on a cut round
     - 8 x fakeram7_256x32
   * - ``row_directory``
     - core_clk
     - directory banks, and the builder that fills them at the seal and sets
       the window's roots to singletons
     - 4 x fakeram7_256x32
   * - ``lane_xbar``
     - core_clk
     - fixed slot table that steers lane, phase, append and dispatch requests
       onto the 12 directory and index banks
     -
   * - ``find_pass``
     - core_clk
     - finds over the window's live defects, writing the snapshot in the sweep
       and the consumed marks and committed members in the output pass
     -
   * - ``dispatcher``
     - core_clk
     - reads the snapshot, sends the boundary contacts of active defects and
       hands them to free lanes
     -
   * - ``growth_lane``
     - core_clk
     - ball walk over rows, query pipeline, distance, type and snapshot test,
       candidate queue (NUM_LANES copies)
     -
   * - ``candidate_arbiter``
     - core_clk
     - round-robin merge of the lanes' candidate queues onto the union port
     -
   * - ``union_find``
     - core_clk
     - root table, eight find engines with path compression, bank steering,
       single union writer
     - 8 x fakeram7_256x34
   * - ``cluster_out``
     - core_clk
     - record formatting, window counts, registered output with its skid
       buffer
     -

``ufd_core`` joins the units behind the row token port of ``defect_extract``.
Wrappers stand between the logic and every cell that is not plain logic:
``sram_256x32``, ``sram_256x34``, ``regfile_64x64``, ``clock_gate`` (ICG with
test enable), ``sync_cell`` (two-flop synchronizer) and ``reset_sync``. The
package ``ufd_pkg`` holds the sizing parameter NUM_LANES and the shared field
layouts.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - entry
     - mapping
   * - spatial index
     - 8 x fakeram7_256x32
     - column (5), row (5), round (5, the low bits of the round number),
       snapshot root id (11), snapshot radius (6), 32 bits in all
     - class k = (round + row) mod 4 owns banks 2k and 2k+1. Slot s (0 to 509)
       of class k is in bank 2k + s[0] at address s[8:1]. Each class is a
       circular buffer in (round, row, column) order. A reserved root id marks
       a consumed entry.
   * - row directory
     - 4 x fakeram7_256x32
     - start slot (9), count (6), storage class (2), 17 of the 32 bits
     - bank k holds the rows of class k at address {round mod 32, row[4:2]},
       eight rows for each of 32 rounds
   * - root table
     - 8 x fakeram7_256x34
     - parent (11), size (11), parity (1), radius (6), commit (1), boundary
       code (4), 34 bits in all
     - defect id {k, s} is in bank 2k + s[0] at address s[8:1]. Ids {k, 510}
       and {k, 511} are the eight virtual boundary nodes.
   * - link FIFO
     - 2 x fakeregfile_64x64
     - one 128-bit beat, 64 bits in each macro
     - written on link_clk, read on core_clk, at the low six bits of the
       pointers

Notes on the layout of the stores:

- A class holds 510 slots, an even number, so the buffer wraps from slot 509 in
  bank 2k+1 to slot 0 in bank 2k. Two consecutive slots are always in different
  banks, also across the wrap, and one query reads two entries in one cycle.
  A window's range of a class may end past the wrap. The scanners, the
  dispatcher and the lanes read across it at the same rate as within a lap.
- Slots 510 and 511 never hold a defect. Their root-table entries are the
  virtual boundary nodes, one for each check type and side (codes 0 to 7). A
  cluster that reaches a side is not linked under its node, since that would
  merge every cluster on the side. The output pass counts each committed
  cluster once, in the node of its final code, for the WINDOW_END counts. The
  future and past edges have codes and no node.
- The SRAMs have no write masks. Each field update is a read-modify-write.
- A row has at most 31 defects (30 interior checks and one on the west or east
  column at d = 31), which the 6-bit count holds.

Index capacity
~~~~~~~~~~~~~~

The index holds 4 x 510 = 2,040 defects. Defect classes are random, and at
2,040 defects some class would overflow its 510 slots in most windows. The
extractor therefore counts a row before appending it, and a row is always
stored whole in one class:

- A row that fits its home class goes there at once.
- Otherwise it waits until the index holds nothing but rounds of the window
  being filled. It then goes to its home class if it fits now, or else to the
  class with the most free slots (the lower class number on a tie), whose
  number its directory entry names.
- If that class has no room either, the row is dropped and the overflow flag
  set.

The placement then depends only on the rows of the window being filled, not on
when the window in process advances. The stored rows, the dropped rows and the
flag are therefore the same in the RTL and in the reference model.

A row of n defects fits no class only when every class has at most n - 1 free
slots. With n at most 31 that leaves at most 120 free slots, so at least 1,920
entries are in use before the row. Hence:

- a window whose rounds hold at most 1,950 defects never loses one, however
  they are spread (1,919 entries in use leave 121 free, and some class then has
  31)
- between 1,951 and 2,040 defects, a row is lost only if no class has room for
  it
- above 2,040 defects, rows are lost once the index is full

Committed defects of the carried rounds stay in their slots as consumed entries
until the head passes them one window later. They are counted in the window
whose rounds they belong to, and the figures above hold for all windows.

Window sequence
---------------

``window_ctrl`` runs one window at a time through these phases:

- Seal. The directory is built from the window's index range, with all 1,024
  entries written (about 300 cycles). The root-table entries of the window's
  defects are set to singletons, with the commit flag from the round.
- Growth rounds. Each round is a sweep followed by a search.
- Output pass. Each live defect is found once. A committed one gives a DEFECT
  record and is marked consumed, and the root of a committed cluster also gives
  its CLUSTER record and is counted in its boundary node. A cluster still active
  after round 63 takes the future-edge code and the unfinished flag here. The
  WINDOW_END record follows.
- Advance. The heads move past the window's first W/2 rounds, all of which are
  consumed by now, or past all its rounds at the end of a stream.

In the sweep, ``union_find`` finds the root of each live defect, compresses its
path, and writes the root id and radius into the defect's index entry. This is
the snapshot of the round. For each cluster active at the start of round g
the sweep writes radius g into the root entry and into the snapshot. A
snapshot radius equal to g therefore marks an active cluster, and the index
entry needs no other flag. The sweep also counts the active clusters, and growth
stops when there are none.

In the search, the dispatcher reads the snapshot. It tests each active defect
against the sides, the future edge and the past edge, sends each contact to
``union_find``, and hands the defect to a free lane. The lane visits each
row (t', y') of the window with \|dt\| + \|dy\| <= g. Since r(B) is at most g, no
merge lies outside that ball. For each entry of another snapshot cluster and
the same type with 2D <= g + r(B), the lane queues a candidate pair. Entries of
the defect's own snapshot cluster and consumed entries are dropped in the lane.
The lanes never read the root table.

Appends go to the index only, and the directory of the window in process is
not disturbed. During the search the service slot, and any index slot that its
lane leaves unused, go to appends and to the dispatcher, which take turns at
priority one period at a time. During the seal, the sweep and the output pass
the lanes are idle, the phase takes the lane slots, and appends keep the
service slot.

Slot schedule and query path
----------------------------

The 12 directory and index banks are shared by a fixed slot table, not by
arbitration. A free-running counter c counts modulo F = 5, four lane slots and
one service slot. In cycle c:

- directory bank k belongs to slot (k + c) mod 5, where slots 0 to 3 are lanes
  and slot 4 is the service slot
- index banks 2k and 2k+1 belong to the owner of directory bank k four cycles
  earlier, slot (k + c + 1) mod 5

Each bank has one owner in each cycle, and no two requests can meet on a
bank. A lane owns each class once in five cycles and can start up to four rows
in that time. Four lanes then start up to 3.2 rows a cycle, close to the limit
of four rows a cycle that the four single-port directory banks set. With three
lanes, slot 3 has no lane, and its index slots go to the service users.

A lane picks, in each cycle, a pending row of the class whose directory bank it
owns, and reads that row's first two index entries exactly four cycles later.
The query path from issue to candidates is eight registered cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - directory request registered at the bank
   * - 2
     - directory SRAM read
   * - 3
     - return register
   * - 4
     - index address (start slot, pair offset, bank)
   * - 5
     - index request registered at the bank
   * - 6
     - index SRAM read
   * - 7
     - return register
   * - 8
     - distance, type and snapshot test, candidates queued

A query reads up to two consecutive entries of a row. Each further pair of
entries is a continuation query, issued at the lane's next index slot of that
class without a directory read. It starts at the index address and takes five
cycles. A lane issues no new row of a class while its previous row of that class
still has entries to read. Both kinds of query are within the limit of nine
cycles from issue to candidate. An assertion in the lane checks this bound on
every query.

A lane keeps a count of the free places of its candidate queue, less two for
every row in the directory pipe and one or two for every query in the index
pipe. A row issue and a continuation query are taken only when the count
covers both, together when they fall in the same cycle, so a candidate never
meets a full queue.

A row stored outside its home class is read at the lane's next index slot of
its storage class, later than the nine-cycle path allows. The bound holds for
each row stored at home, which at 0.1% is all rows.

Union-find unit
---------------

``union_find`` owns the root table. It holds eight find engines, the steering
of each bank and a single union writer. ``find_pass`` runs the sweep and the
output pass through its find engines.

A find hop is one root-table read into a register and one cycle to compare the
parent with the node and steer the next address to its bank. That two-cycle
loop cannot be pipelined. Throughput comes from interleaving independent finds
over the eight banks, with a bank arbiter in the second cycle. A find that
reaches the root writes the root id into each node of its path (path
compression).

Only the union writer links roots. For each candidate pair it finds both roots
in the live table, drops the pair if they are equal, and otherwise links the
smaller cluster under the larger (ties to the lower id). It writes the sizes
added, the parities XORed, the commit flags ORed, the lower boundary code and
radius g. A boundary contact writes the lower of the two codes into the root.

The finds of the sweep and the output pass run only while no union is in
progress, and the union writer takes one request at a time, finding both roots
on two of the engines. Union and find writes therefore never meet on an entry.
Overlap would be safe in any case, because a find beside a union can at worst
compress a path to a former root, which is still an ancestor.

Throughput
----------

At W = 32 a window advances every W/2 = 16 rounds, which is 16 us at one round
a microsecond. At 800 MHz that is 16 x 800 = 12,800 core cycles. Every window
must therefore get from its seal to the acceptance of its WINDOW_END within
12,800 cycles, or the index falls behind the link. At d = 31 and 0.1%
phenomenological noise a window holds about 200 defects. The budget covers the
worst window of that workload:

.. list-table::
   :header-rows: 1

   * - phase
     - budget (cycles)
   * - seal (directory build, root table set-up)
     - 400
   * - growth rounds (sweep and search, about 8 rounds)
     - 8,000
   * - output pass (one find and one or two records for each defect)
     - 1,200
   * - margin
     - 3,200
   * - total
     - 12,800

The workload run of the testbench prints ``FIGURE window_cycles N``, the worst
window over at least eight windows with ``clu_ready`` held high. The sign-off
figure bench_window_cycles must be at most 12,800. Before the RTL runs, the
cycle estimate of the reference model (Reference model and test cases, section
Cycle estimate) stands in for it and is far below the bound. The workload run
of the sign-off bench check (Verification of ufd_engine, section Results)
printed 2,156 cycles for the worst of its 11 windows, which took 1,585 to 2,156
cycles. The model's estimate for the same workload was 2,059 cycles with four
lanes, and the first full sign-off run recorded bench_window_cycles of 2,156.

Appends get at least every other service slot in the search and every service
slot in the other phases. That is two entries of each class every ten cycles at
worst, far above the defect rate of the workload. The FIFO
holds 64 beats, seven rounds or 7 us of traffic (5,600 core cycles), and
absorbs the rest.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - edge
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - core_clk
     - ``core_clk``
     - north
     - 1.25 ns
     - 10 ns
     - 25 ps
     - 8 ps
   * - link_clk
     - ``link_clk``
     - west
     - 3.2 ns
     - 10 ns
     - 100 ps
     - 8 ps

The two clocks are asynchronous. Both modes create them under these names. The
SRAM clock pins hang on the register tree of ``core_clk`` and are balanced with
the flops, to keep the read and find-loop paths free of macro skew. Port
registers sit on short branches close to their edge. Clock gates are ICG cells
behind ``clock_gate``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - write pointer (7 bits, Gray)
     - link_clk
     - core_clk
     - two-flop synchronizer on each bit
   * - read pointer (7 bits, Gray)
     - core_clk
     - link_clk
     - two-flop synchronizer on each bit
   * - FIFO words
     - link_clk
     - core_clk
     - read only below the synchronized write pointer
   * - ``core_rst_n``
     - pin
     - core_clk
     - ``reset_sync``
   * - ``link_rst_n``
     - pin
     - link_clk
     - ``reset_sync``
   * - hold (the core asks the link side to close)
     - core_clk
     - link_clk
     - two-flop synchronizer
   * - stopped (FIFO reads stopped, read pointer cleared)
     - core_clk
     - link_clk
     - two-flop synchronizer
   * - closed (``syn_ready`` is low)
     - link_clk
     - core_clk
     - two-flop synchronizer
   * - acknowledge (closed at the core's request)
     - link_clk
     - core_clk
     - two-flop synchronizer

The pointer and handshake paths are bounded by a maximum delay of one core
period (1.25 ns) with no hold check, so the bits of a Gray pointer reach the
other side within one core period of each other. The configuration registers
live in the core domain, and nothing else crosses.

At the speed grade of release 1.3 the core period is 1.0 ns, and its own
constraints bound these paths, and the raw resets in the functional mode, at
1.0 ns (section Speed grade of release 1.3).

Resets
~~~~~~

Each clock has an active-low reset, ``core_rst_n`` and ``link_rst_n``. Each
pin is synchronized, for assertion and for release, into its own domain by
``reset_sync``, and the other domain learns of it only through the handshake
signals above. Each port changes only on its own clock. Functional flops
use a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
``reset_ctrl`` holds both sides of the sequence.

``syn_ready`` and ``clu_valid`` are closed by their own registers first, and the
logic behind them is reset only after that. No output is gated by a raw reset,
and the reset needs no timing exception of its own. A port closes at most five
edges of its own clock after its own reset pin falls (up to three to
synchronize, one for the open flag and one for the port register). A transfer on
those edges is a normal one, taken by logic that is not yet in reset.

A core reset runs as follows:

- The synchronized core reset raises hold. Hold keeps ``clu_valid`` low, stops
  FIFO reads and clears the read pointer, and one edge later stopped is
  raised.
- The link side sees hold, lowers ``syn_ready``, and raises closed and the
  acknowledge.
- The core logic is reset only when both closed and the acknowledge have
  arrived, that is once the link side has shown that ``syn_ready`` is low for
  this reset.
- The link side clears the write pointer only when it is closed and stopped
  has arrived.

A link reset alone runs as follows:

- The synchronized link reset lowers ``syn_ready`` and raises closed.
- The core side sees closed, stops FIFO reads, clears its read pointer, cuts
  any partial packet (a restart) and raises stopped. The window state is kept.
- The link side clears the write pointer only when stopped has arrived, so no
  stale beat can be read.

On release the core lowers hold together with its own reset. The link side
then drops its FIFO reset and lowers closed and the acknowledge, the core lowers
stopped once the acknowledge has fallen and resumes reads, and the link side
raises ``syn_ready`` only when stopped has fallen. A sequence that has started always completes, even if the reset pin
rises early.

A two-flop synchronizer passes a change in at most three edges of its clock.
The longest sequence is the link reset alone:

.. list-table::
   :header-rows: 1

   * - step
     - link edges
     - core edges
   * - link reset synchronized
     - 3
     -
   * - open flag, then ``syn_ready`` low and closed raised
     - 2
     -
   * - closed synchronized into the core
     -
     - 3
   * - reads stopped, stopped raised
     -
     - 1
   * - stopped synchronized into the link side
     - 3
     -
   * - FIFO reset, then the write pointer cleared
     - 2
     -
   * - cleared write pointer synchronized into the core
     -
     - 3
   * - total
     - 10 (32.0 ns)
     - 7 (8.75 ns)

That is 40.8 ns. A core reset reaches the core logic after about 26 ns (four
core edges for hold, five link edges to close and acknowledge, four core edges
to take the acknowledge). The minimum reset length of 64 ns in Interface of
ufd_engine, section Resets, covers both with more than 20 ns to spare. Both
clocks must run during a reset, since the handshakes need them.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - scan_mode
     - clocks
     - behaviour
   * - func
     - 0
     - 0
     - 800 MHz and 312.5 MHz
     - normal operation
   * - shift
     - 1
     - 1
     - 100 MHz on both
     - chains shift, clock gates open through their test enables, reset
       synchronizers bypassed

Capture at speed is not a signed-off mode. ``scan_en`` and ``scan_mode`` are
static in each mode and are held by case analysis.

Scan
----

Every functional flop is scanned except the synchronizer stages. There are
eight chains, from ``scan_in[i]`` to ``scan_out[i]``:

- chain 0 holds the link domain and is clocked by ``link_clk``
- chains 1 to 7 hold the core domain, clocked by ``core_clk``, with their
  lengths balanced

No chain mixes clocks, and no lockup latch is needed. No chain ends on a
synchronizer's first stage. ASAP7's scan flop has only an inverted output, so a
chain inverts or not depending on its flops, and a pattern is compared after it
has passed the whole chain. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement.

Scan insertion at the first placement (CI flow, 2a1720c) put 20 flops in
chain 0 (link domain) and 1,489 in each of chains 1 to 7, and the routed layout
of 80bc0e6 has the same lengths. On that routed netlist the project's scan shift
simulation (``make gds``, then ``make own-checks``) passed all eight chains,
128 bits each, with 0 mismatches.

Floorplan
---------

The outline is derived from the macro and cell areas:

- Macros: 12 x (8.36 x 42) + 8 x (8.93 x 42) + 2 x (8.36 x 28) = 4,213 +
  3,000 + 468 = 7,682 um2.
- Cells: about 7,000 um2 estimated. The first synthesis (c2d4caa) measured
  5,677 um2, and the first full sign-off run 7,086 um2 after placement, the
  clock tree and repair.
- At 54% utilization the core needs (7,682 + 7,000) / 0.54 = 27,190 um2, which
  at 1.5:1 is about 202 x 135 um.
- The die adds a margin of 2.16 um on each side (a multiple of the row and M4
  track grids) and is held at exactly 1.5:1 around the core that is needed.
  With the estimate that gives a die of 207.4 x 138.2 um around a core of
  203.0 x 133.9 um (62 rows of 2.16 um, 54.0%).

The floorplan script computes the outline in the same way from the synthesized
cells, which came out below the estimate. The outline was frozen at RTL freeze,
declared at commit cb8d4d3 (the last RTL change):

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - frozen
   * - die (um)
     - 207.4 x 138.2
     - 198.045 x 132.030 (26,147.9 um2 as sign-off measures it)
   * - core (um)
     - 203.0 x 133.9
     - 193.644 x 127.710
   * - starting utilization
     - 54.0%
     - 54.0%

The positions below were derived with the estimate. The frozen outline moves
the keep-out and the macro rows with it, and the macro stage of the flow prints
the placed positions of each build.

The keep-out of 20 x 30 um is centred at 55% of the die width and 40% of its
height, at (114.0, 55.3), and covers x 104.0 to 124.0 um and y 40.2 to
70.2 um. With the frozen outline, snapped to the site and row grids, it covers
x 98.9 to 118.9 um and y 37.8 to 67.8 um. It holds no cells, and routing
blockages on M1 to M4 cover it, including the followpins.

Macros are placed in R0 or MY only. Their pins all lie on one side edge, on
M4, and need about 50 ps of hold at every corner, which means about five hold
buffers an input. They are therefore placed in facing pairs, one MY and one R0,
around a shared channel of at least 6 um for the pin wires and the hold
buffers, and back to back elsewhere. The script takes 8 um where the row fits,
and stops if the south row leaves less than 6 um. A separate 6 um channel for each macro
would make each half of the south row 86.2 um wide, where only 75.2 um lie
between the keep-out clearance and the east edge of the core.

The macros' obstructions cover their whole outline on M1 to M4. Between two
such wide shapes the technology LEF asks 0.072 um on M4 (its spacing table for
widths over 0.025 um), the widest of the four layers, since M1 to M3 ask
0.018 um. Two macros back to back therefore stand at least 0.072 um apart,
rounded up to the 0.108 um site grid from the first macro's edge, which gives
gaps of 0.142 to 0.172 um in the rows. The two FIFO register files, stacked in
y, stand 0.080 um apart (the gap rounded up to the 0.048 um M4 track pitch).
The first layout placed each macro at its predecessor's edge rounded up to the
grid, which left gaps of 0.03 to 0.06 um and 8 M4 spacing markers of the
router.

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - width
     - position with the estimate (um)
   * - south, west of the keep-out
     - directory 0 and 1, index 0 to 3, three pairs
     - 6 x 8.36 + 3 channels
     - x 23.9 to 98.0, y 2.2 to 44.2
   * - south, east of the keep-out
     - directory 2 and 3, index 4 to 7, three pairs
     - 6 x 8.36 + 3 channels
     - x 130.0 to 204.1, y 2.2 to 44.2
   * - north
     - root table 0 to 7, four pairs
     - 8 x 8.93 + 4 channels
     - x 52.0 to 155.4, y 94.1 to 136.1
   * - west edge
     - link FIFO register files, stacked, MY (pins east)
     - 8.36
     - x 2.2 to 10.5, y 41.0 to 97.0

- The directory and index banks form a row along the south edge in four class
  groups (directory k, index 2k and 2k+1), two west and two east of the
  keep-out, each 6 um clear of it. The lanes and ``lane_xbar`` sit above this
  row and straddle the keep-out.
- The root-table banks form a row along the north edge, centred, with
  ``union_find`` below them.
- The FIFO register files stand flush with the west edge, their pins facing
  the link-domain logic, followed by ``packet_rx`` and ``defect_extract``.
- ``window_ctrl`` sits in the centre between the rows, about 50 um high, and
  ``cluster_out`` at the east edge.
- Macros stand flush with the core edges they meet, since shorter rows beside
  them would get no tap cell.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
     - layer
     - ports
   * - west
     - 132
     - M4
     - ``link_clk``, ``link_rst_n``, ``syn_valid``, ``syn_data[127:0]``,
       ``syn_ready``
   * - east
     - 66
     - M4
     - ``clu_valid``, ``clu_data[63:0]``, ``clu_ready``
   * - south
     - 18
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - north
     - 2
     - M5
     - ``core_clk``, ``core_rst_n``

No pin stands on a stretch of an edge where a macro is flush with the core,
with 2 um kept free at each end of it. On the west edge that leaves about 78 um
beside the FIFO stack for 132 pins, far more than the M4 track pitch of
0.048 um needs.

Signals are routed on M1 to M7, and power uses M8 and M9 with straps below.
Wires cross the keep-out on M5 and M7 north to south and on M6 east to west.

Power
-----

The 22 macros were planned at 3 mW each, 66 mW in all, which over the core's
0.0272 mm2 is 2.4 W/mm2. The logic is kept under about 25 mW in the workload by
clock gating. The static drop must stay within 3% of the supply on VDD and VSS.

The first full sign-off run measured 126 mW at TT in the workload:

.. list-table::
   :header-rows: 1

   * - part
     - planned
     - first full sign-off run
   * - macros
     - 66 mW
     - 118 mW
   * - logic and clock tree
     - under 25 mW
     - about 8 mW
   * - total
     -
     - 126 mW

The macro figure is the macros' Liberty power plus the 3 mW each that the
specification's limits add, while the grid was planned for the 3 mW alone. Over
the frozen core of 0.0247 mm2 the macros give 4.8 W/mm2. Sign-off takes the
macros' power only from their Liberty views and the limits, and the activity
from a simulation without cell delays, which leaves out glitch power. The power
and the drop are therefore estimates.

The block assumes the chip's bump map. VDD and VSS bumps alternate on a 50 um
grid over the block, and each bump feeds the M9 strap segment under its 16 um
pad, not every top strap. Integration of ufd_engine, section Power and bump
map, gives the positions. The grid has these layers:

- M1 rails with M2 followpins, cut at the keep-out.
- M5 straps north to south, M6 east to west and M7 north to south over the
  whole core.
- Denser M5 and M6 straps over each macro, where M5 takes the macro's M4
  power pins up to the core grid.
- M8 and M9 mesh. VDD and VSS straps alternate on M9 at a pitch that puts at
  least two straps of each net under each 16 um pad, which needs a pitch of
  8 um or less for each pair.

Fed at one point for each bump, the estimate in Design review of ufd_engine
(R4) was 4.2% for the macros alone and 5.4% with the logic. The feed over the
strap segments under each pad is expected to roughly halve the drop, which
would leave a small margin under 3%. No grid study was run at placement.

The first full sign-off run measured 11.5% on VDD and 19.6% on VSS, with the
worst points inside the south row of SRAMs. In that layout the core's M7
straps stopped at the halo of each macro grid, so the M8 and M9 mesh did not
reach the macros, and each macro's current left its grid through one M5 and
one M6 strap at its top edge. The grid now gives every macro grid its own M7
straps joined to M8, and the M8 and M9 mesh uses 1.776 um straps in
alternating VDD and VSS pairs, nine pairs to every 50 um of the bump map, so
that each 16 um pad covers three whole straps of its own net. Sign-off then
measured 2.28% (16.0 mV) on VDD and 1.61% (11.2 mV) on VSS (run record *Power grid rework*).

Sign-off adds the limits' 3 mW to each macro on top of the macro's own Liberty
power, 117.9 mW for the 22 macros or about 5.4 mW each. That is stricter than
the specification's 3 mW per macro, and the drop is stated on that basis. The
closure run (run record *Closure of the layout, timing-view and verification findings*) measured 2.24% (15.7 mV) on VDD and 1.60%
(11.2 mV) on VSS at TT in the workload. The macro current rests on the
Liberty power and the limits, so the drop is an estimate.

Timing budgets
--------------

The SRAM views are typical only. Their clock-to-output is 218 ps, which with
the 10% derate for a typical-only view is 240 ps, and their setup and hold are
50 ps. The other cells and the nets take 5% derates, early and late. Port
budgets count outside the block from the mean clock arrival at the registers,
so the clock insertion delay is common to both sides.

.. list-table::
   :header-rows: 1

   * - path
     - clock
     - taken
     - left inside the cycle
   * - SRAM read to return register
     - core_clk, 1.25 ns
     - 25 ps uncertainty, 240 ps clock-to-output
     - 985 ps for the wire and the flop setup
   * - find loop, second cycle
     - core_clk
     - 25 ps uncertainty, 50 ps SRAM setup
     - 1,175 ps for the flop clock-to-output, compare, bank steering,
       arbitration and the 8-way fan-out along the 103 um root-table row
   * - lane distance test
     - core_clk
     - 25 ps uncertainty
     - 1,225 ps for the flop overheads and the subtract, absolute value, max,
       add and compare on 5- and 7-bit values, with the type and snapshot
       checks
   * - ``syn_valid``, ``syn_data`` in
     - link_clk, 3.2 ns
     - 1.4 ns outside, 100 ps uncertainty
     - 1.7 ns
   * - ``syn_ready`` out
     - link_clk
     - 1.4 ns outside, 100 ps uncertainty
     - 1.7 ns
   * - ``clu_ready`` in
     - core_clk
     - 0.5 ns outside, 25 ps uncertainty
     - 725 ps to the skid buffer
   * - ``clu_valid``, ``clu_data`` out
     - core_clk
     - 0.5 ns outside, 25 ps uncertainty
     - 725 ps

The find loop's second cycle and the lane distance test are the paths to watch.
The estimate leaves more than 700 ps to spare on the SRAM read. ``syn_ready``,
``clu_valid`` and ``clu_data`` come straight from registers, ``clu_ready`` lands
in the skid buffer, and the crossbar is registered at both ends. Input ports
have a minimum delay of 0 from the mean arrival, so their first registers need
hold buffers, and the port registers must meet the sign-off port skew limit.

The first timed run was the first placement, since the first synthesis
recorded only an estimated slack. Setup is timed at SS:

.. list-table::
   :header-rows: 1

   * - run
     - core_clk setup
     - link_clk setup
     - hold
   * - first placement (CI flow, 2a1720c), ideal clocks
     - +224.4 ps
     - +1,098.6 ps
     - not timed
   * - first full sign-off run
     - +208 ps
     - +1,244 ps
     - +7.1 ps (FF)
   * - routed layout of 80bc0e6, the flow's own extraction
     - +182.8 ps
     - +1,100.4 ps
     - +34.5 ps (SS)

At the first placement the worst paths were in the row directory (224.4 ps)
and in a lane's row walk (225.2 ps). An earlier RTL snapshot had placed at
+138 ps with the find engines' request steering and the lane distance test as
its worst paths, and both paths improved as the RTL settled. Every
path through an SRAM is an estimate, because the SRAM views are typical only.
The first full sign-off run measured a port register skew of 8.8 ps against its
limit of 62.5 ps on core_clk.

Sizing
------

NUM_LANES is 4 as planned, or 3. The four directory banks cap the row rate, and
a fifth lane would add cells and almost no throughput. Four lanes were chosen
after the first synthesis, from the reference model's window cycles and the
cell count, and the run record First synthesis and the lane count gives both
figures. Had the design been far off 50,000 placed cells, the planned size
would have been corrected and recorded. The first full sign-off run placed
50,014 cells, so the planned size stands. The design is neither padded nor cut.

.. list-table:: Cell estimate for synthesis
   :header-rows: 1

   * - unit
     - cells
   * - ``link_fifo`` and ``reset_ctrl``
     - 1,000
   * - ``packet_rx``
     - 800
   * - ``defect_extract``
     - 5,000
   * - index and directory ports with ``lane_xbar``
     - 6,000
   * - ``growth_lane``, four copies
     - 16,000
   * - ``union_find`` and ``candidate_arbiter``
     - 8,000
   * - ``window_ctrl``, ``find_pass`` and ``dispatcher``
     - 4,000
   * - ``cluster_out``
     - 2,000
   * - total, four lanes
     - 42,800
   * - total, three lanes
     - 38,800

Scan, the clock tree and repair bring four lanes to about 50,000 placed cells.

The first synthesis (c2d4caa, hierarchy kept, macros included) measured 43,431
cells with four lanes and 38,775 with three. The four growth lanes came to
16,063 cells and ``union_find`` to 8,033, as estimated. The index and directory
ports with ``lane_xbar`` (7,603) and ``window_ctrl``, ``find_pass`` and
``dispatcher`` (6,663) came out above their estimates, and ``defect_extract``
(2,916), ``cluster_out`` (859) and ``packet_rx`` (281) below. The first
placement (2a1720c) had 46,814 cells before the clock tree and repair, and the
first full sign-off run 50,014 after them.

Kit update readiness
--------------------

A kit update arrives after the first sign-off. It bans every smallest-drive
SLVT cell and every SLVT sequential cell, and raises M1 to M5 capacitance by
10% in the layer RC and in the extraction rules. It is taken as an ECO on the
signed-off database, with the SRAMs fixed, and must leave no banned instance
while changing or moving fewer than 6% of the standard-cell instances. The
base design is built to make that possible:

- SLVT stays at most 28% of instances.
- Smallest-drive SLVT and SLVT sequential instances together stay below 3% of
  instances, so the swaps alone touch under 3%.
- The base design signs off with setup margin for a 10% rise of M1 to M5
  capacitance, checked by a timing run with that rise on the signed-off
  layout. Local repair after the swaps then stays small.

The project's kit readiness check (``make own-checks``) measured the routed
layout of the closure run (run record *Closure of the layout, timing-view and verification findings*), against the list of 130 banned
cells that ``make kit-update`` writes:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - closure layout
   * - standard-cell instances, fill, decap and taps included
     -
     - 124,146 (49,188 logic, 69,218 fill and decap, 5,740 taps)
   * - SLVT instances
     - at most 28% of logic
     - 8 (0.02%)
   * - banned instances
     - below 3%
     - 3 (0.00%), all one-site SLVT fillers; no logic cell
   * - core_clk setup slack at SS, M1 to M5 capacitance +10%
     - positive
     - +172.2 ps (+182.8 ps nominal)
   * - link_clk setup slack at SS, M1 to M5 capacitance +10%
     - positive
     - +1,092.2 ps (+1,099.2 ps nominal)

The ECO then swapped the three fillers and found nothing else to repair
(run record *Kit-update ECO, ufd_engine_eco*).

Banned cells
~~~~~~~~~~~~

``make kit-update`` applies the update to the installed kit at build time and
writes its views into ``build/kit_update/``: the list of banned cells
(``banned_cells.txt``), the layer RC settings and the extraction rules with M1
to M5 capacitance raised by 10%, and every SS, TT and FF Liberty file of the
LVT, RVT and SLVT cells, uncompressed, with each banned cell marked
``dont_use``. The macros keep the kit's own Liberty. Synthesis, the layout
stages, the readiness check and the ECO measures all read the one list.

The rule covers every SLVT cell of the kit. These are the cells of the SLVT
Liberty files, the multi-bit flops of their own files included, and the cells
of the SLVT standard-cell LEF that have no timing view, which are the fill,
decap and tap cells.

- A sequential cell is banned. A cell is sequential when its Liberty entry
  holds a flop, latch or state table, or declares an integrated clock gate
  (the DFF, SDF, DHL, DLL and ICG cells and the multi-bit DFFHQN cells).
- Every other cell whose name carries a drive is read as stem, drive and
  suffix. ``BUFx12f`` is stem BUF, drive 12 and suffix f, and a leading p
  marks a fraction (``xp33`` is drive 0.33, ``x1p5`` is 1.5). Cells with the
  same stem and suffix form a family, and the lowest drive of each family is
  banned. A family of one cell is therefore banned whole (``FAx1``,
  ``TIEHIx1``, ``HB1xp67``). The script fails if the cells of a family differ
  in function, or if a cell has a clock pin but no state.
- Fill, decap and tap cells follow the same reading. The one-site filler
  ``FILLERxp5`` is a family of its own and is banned, as are ``DECAPx1``, the
  smallest decap, and ``DECAPx2b``, a family of its own. ``FILLER``,
  ``TAPCELL`` and ``TAPCELL_WITH_FILLER`` carry no drive in their names and
  are not banned.

Grouping by Liberty function instead of by name would keep ``BUFx2``,
``BUFx4f`` and ``CKINVDCx5p33``, since ``HB1xp67`` and ``INVxp33`` have the
same functions at a lower drive. The name reading is taken because it bans
more.

``make kit-update`` on the installed kit gives this list:

.. list-table::
   :header-rows: 1

   * - kind
     - banned cells
   * - sequential, single-bit
     - 33
   * - sequential, multi-bit
     - 9
   * - smallest drive of a family
     - 85
   * - fill and decap
     - 3
   * - total
     - 130

The flow reads only the AO, INVBUF, OA, SIMPLE and SEQ Liberty files, so
synthesis and the layout stages bar the 118 listed cells with a timing view
there. The fill step may still place the SLVT ``FILLERxp5`` between SLVT cells,
and the ECO must replace every such filler.

The extraction rules are raised in the coupling and fringe columns of every
M1 to M5 table, and the resistance tables are kept. The RC settings raise the
``set_layer_rc`` capacitance of M1 to M5 and keep the resistance. The two
``set_wire_rc`` values of the kit's settings name no layer and are kept, so a
placement estimate made with the updated settings does not see the rise.

Readiness counts
~~~~~~~~~~~~~~~~

The readiness check counts every instance of a standard cell, fill, decaps
and taps included, and gives logic and fill apart. The SLVT share is taken
over the logic instances. The banned instances of every kind are taken over
all standard-cell instances and again over the logic instances alone, and
both shares must stay below 3%. On a routed layout the timing run extracts
the layout with the kit's rules and with the update's rules. With the
update's views (an ECO database) it uses the update's Liberty and rules only.

ECO measures
~~~~~~~~~~~~

``make eco-measures`` compares the ECO database
(``build/eco/ufd_engine_eco.def``) with the signed-off one
(``build/final/ufd_engine.def``). Instances are matched by name, and a master
named ``*_ASAP7_75t_L``, ``_R``, ``_SL`` or ``_SRAM`` is a standard cell. Any
other master is a macro.

- No instance of a banned cell remains, fill, decaps and taps included.
- Fewer than 6% of the signed-off standard-cell instances are changed. Each
  instance counts once, as added (a name the signed-off database lacks),
  removed, swapped or resized (its master changed), or moved (its location
  or orientation changed). The share is taken over all signed-off
  standard-cell instances and again over those that are neither fill, decap
  nor tap, and both must be under 6%, so the fill count cannot hide changes
  to the logic.
- Every SRAM and register file keeps its master, location and orientation,
  and none is added or removed.

The own checks run on the ECO database with ``make own-checks
LEVEL=ufd_engine_eco``, which reads ``build/eco/ufd_engine_eco.def`` and
``.v``, times the kit readiness and clock report with the update's Liberty
and RC, and writes its reports to ``build/own/ufd_engine_eco/``.

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds the causes of the error flag to WINDOW_END bits 5:2
(Interface of ufd_engine, section Error and overflow flags). It is taken as an
ECO on the routed database of ``ufd_engine_eco``, in the level
``ufd_engine_eco2``, so the block keeps its layout, its macros and its clock
tree. The change is written as RTL, in a patch that make applies to a copy of
the sources (ECOs of ufd_engine, section Error causes). All of it runs on
``core_clk``, and no crossing is added.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - flops
   * - packet_rx
     - ``rx_error_config`` marks an error that is a dropped CONFIG, and
       ``rx_restart_cut`` a restart that ends a cut reload round
     - 0
   * - defect_extract
     - ``pending_config`` and ``pending_cut`` hold those two marks while the
       error or restart token is pending, and ``tok_cause`` goes out with
       each token as bits 5:2 of its window (an abort always carries bit 3)
     - 6
   * - window_ctrl
     - ``fill_cause`` ORs the causes of the window being filled, as
       ``fill_error`` does, and ``queue_cause`` holds them for the two sealed
       windows, indexed like the window queue. The queue's ``window_t`` is
       unchanged, so every released register keeps its name and bits.
     - 12
   * - cluster_out
     - bits 5:2 of the WINDOW_END record come from ``end_cause``
     - 0

An assertion in window_ctrl holds the error flag of every WINDOW_END equal
to the OR of its causes.

The ECO stage, ``make eco2``, works on the netlists and then on the database:

1. The patched RTL is synthesized with the released script and constraints.
   Every register and clock gate of the released netlist must keep its name
   and kind in the new one, or the stage stops.
2. Synthesis redraws the gates of the whole design after any edit, so the
   changed logic is found by function, not by structure. Each register,
   clock-gate and macro input and each output port is compared between the
   released and the patched netlist over 4,096 random values at the register
   outputs, ports and macro pins. Inputs whose values are nearly constant are
   compared exactly, over every input where the cone has at most 20 leaves
   and otherwise by a satisfiability proof of their miter.
3. The cones of the changed inputs and of the new registers are copied from
   the patched netlist into the database's netlist. Leaves map by register
   instance name, port name or macro pin. An existing net of the database is
   reused for a cone's signal only after a proof that the two are equal.
   Gates that nothing reads any more are removed, until none is left.
4. The result is proved equal to the patched RTL by the same two proofs as the
   released netlist, with the scan enable held low.
5. On the database, the new flops become scan flops and enter the core scan
   chain of their nearest flop, ahead of it. Each is clocked from the leaf
   net that already clocks registers of its own module nearest to it, so no
   clock buffer is added or moved. The new cells are placed in the fill space
   near their fan-in while every existing cell is locked, and only the nets
   they touch are routed again. The layout is then extracted, and only what
   fails is repaired, hold to the routed aim of 18 ps. Fill is put back
   where the rows have room.

The ECO is measured against its start layout by ``make eco2-measures``:

- No start cell or macro moves or turns. Fill and taps count too.
- Added, removed and resized standard cells are under 1% of the start's
  logic cells (fill, decaps and taps apart) and under 6% of all its
  standard cells.
- No banned instance remains.
- Every clock-tree cell of the start, traced from ``core_clk`` and
  ``link_clk`` through buffers, inverters and clock gates, keeps its master
  and place, and none is added.

The released and the patched RTL run every case of the patched copy with the
patched testbench (``make eco2-compare``), and their record streams must agree
in order, content and core cycle except for bits 5:2 of WINDOW_END records.

Derivative of release 1.2
-------------------------

The next chip abuts 16 engines, and at the frozen 54% starting utilization
each takes 26,148 um2. ``ufd_engine_dense`` implements release 1.1's function
(the patched copy that ``ufd_engine_eco2`` reads) at a smaller outline. It is a
new layout, not an ECO: it starts from the patched synthesis and is laid out
afresh on the kit update's views, with its banned cells barred and its raised
M1 to M5 RC in placement, the clock tree, routing and extraction. The RTL, the
four lanes and every target other than the outline are those of the released
levels, and the released levels keep their own settings, scripts and
databases.

Outline
~~~~~~~

The die target is 23,000 um2 at 1.5:1, so the die is at most 123.83 um tall.
The core keeps the released margins, 2.16 um on each side, and a whole number
of 0.27 um rows:

- 442 rows give a core 119.34 um tall and a die of 123.66 x 185.49 um,
  22,937.7 um2. One row more gives 23,038 um2, over the target.
- The core is 181.116 x 119.34 um (21,614.4 um2, 1677 sites across).
- The patched synthesis has 5,641.8 um2 of cells, and the macros take
  7,682.1 um2, so the starting utilization is 61.6%. The derivative's
  floorplan check holds it to that figure and to the die target
  (``make check-floorplan-dense``).
- The keep-out is 20 x 30 um centred at 55% and 40% of the new die, at
  x 92.016 to 112.016 um and y 34.56 to 64.56 um. It has no rows and routing
  blockages on M1 to M4, as at the released levels, and the rows stop a
  further 1.08 um away from it.

Floorplan
~~~~~~~~~

The rows of the released floorplan stay, and their spacing follows the
shorter edges. ``flow/dense/3_macros.tcl`` places the macros. The other stages
are the released scripts under ``flow/dense/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - place (um)
   * - south, west of the keep-out
     - index 0 (MY), directory 0 (R0), index 1 (MY), index 2 (R0),
       directory 1 (MY), index 3 (R0), index 4 (MY)
     - x 6.480 to 86.444, y 2.16 to 44.16
   * - south, east of the keep-out
     - directory 2 (R0), index 5 (MY), index 6 (R0), directory 3 (MY),
       index 7 (R0)
     - x 118.044 to 174.140, y 2.16 to 44.16
   * - north
     - root table 0 (R0), then 1 to 6 in three facing pairs, then 7 (MY)
     - x 41.148 to 137.234, y 79.488 to 121.488
   * - west edge
     - link FIFO register files, stacked, MY
     - x 2.16 to 10.52, y 47.52 to 103.60

- South row. The keep-out leaves 83.9 um for banks west of its 6 um clearance
  and 65.3 um east of it: seven banks to the west and five to the east. Class
  groups stay adjacent, with class 2 across the keep-out: index 4 ends the
  west half and directory 2 and index 5 begin the east half. These two single
  banks face the keep-out's clearance, which serves as their channel. The
  other banks form facing pairs around channels of 6.91 um, which is what the
  west half leaves. Seven-micron channels keep the row's west end 4.3 um
  from the core's edge, so that link pins fit on the west edge below the
  FIFOs.
- North row. The end banks face the corners beside the row, which serve as
  their channels, and the six others form three facing pairs around 8 um
  channels. The row is 95.87 um wide and stands with the backs of banks 4 and
  5 over the keep-out's centre, 3.7 um west of the middle of the core, so
  that no channel pours its wires into the strip between the keep-out and
  the row.
- West edge. The FIFO register files stand stacked, flush with the west edge,
  3.36 um above the south row (2.16 um rounded up to the macro grid), with
  their pins facing east.
- Logic. Between the rows lies a band 35.3 um tall. The placer puts the four
  lanes in the band east of the keep-out and the east corner, next to
  ``cluster_out`` at the east edge. ``union_find`` fills the band west of the
  keep-out, the strip above it and the north row's channels. ``defect_extract``
  and ``packet_rx`` sit in the west corner beside the FIFOs, and the dispatcher
  and index ports fill the gap under the keep-out.
- ``window_ctrl`` lands west of the keep-out, between ``defect_extract`` and
  the dispatcher that it feeds. The plan put it east of the keep-out, next to
  ``cluster_out``. Held there by a placement region, it made 43 routing cells
  overflow over the keep-out and the north row's middle (run record
  Derivative of release 1.2, trial 10), since most of its wires run west.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
     - stretches open to pins
   * - west
     - 132 link pins on M4
     - y 0 to 45.5 and 105.6 to 123.7 um, beside the FIFO stack
   * - east
     - 66 record pins on M4
     - the whole edge
   * - south
     - 18 scan pins on M5
     - the channels and the gap under the keep-out
   * - north
     - ``core_clk``, ``core_rst_n`` on M5
     - the corners and the channels of the north row

A BUFx12f stands just inside the ``core_clk`` pin and drives the 70 um to the
root of the tree, so that the driver that the constraints assume at the port
sees a short wire.

Area budget
~~~~~~~~~~~

The released layout places 7,054 um2 of cells: the synthesized area plus the
clock tree, hold buffers and repair. Every region is planned at no more than
70% of its free area, the area of its rows, and the channels are kept for the
macros' hold buffers. ``scripts/region_density.py`` finds the regions from the
macros and the keep-out of a layout, counts each cell in the region of its
centre and each unnamed gate with the unit of the nearest register, and fails a
region other than the channels over 70%. The table gives the final placement of
the derivative (commit 17062e2), before the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - region
     - free um2
     - units and their cell area (um2)
     - density
   * - band west of the keep-out
     - 2,709
     - row_directory 477, union_find 432, spatial_index 245, find_pass 179,
       window_ctrl 110, dispatcher 107, others 126
     - 61.6%
   * - strip above the keep-out
     - 249
     - union_find 129
     - 52.1%
   * - band east of the keep-out
     - 2,411
     - lanes 1,148, union_find 182, others 123
     - 60.3%
   * - corner west of the north row
     - 1,214
     - defect_extract 450, window_ctrl 81, find_pass 81, spatial_index 65,
       packet_rx 37
     - 59.5%
   * - corner east of the north row
     - 1,888
     - lanes 1,000, cluster_out 65
     - 57.6%
   * - pocket by the FIFOs, above them
     - 140
     - link_fifo 37
     - 40.8%
   * - gap under the keep-out
     - 993
     - dispatcher 334, spatial_index 136, lanes 87, row_directory 29
     - 58.9%
   * - ends of the south row
     - 474
     - lanes 185, defect_extract 26
     - 44.6%
   * - channels
     - 1,744
     - union_find 341, spatial_index 208, lanes 140, row_directory 112,
       hold buffers
     - 53.4%
   * - whole core
     - 11,821
     - 6,847 um2 placed, 7,214 um2 after the tree and repair
     - 57.9%

No region other than the channels went over 65.0% at the placements of the
trials checked, and the routed layout reaches at most 64.6% (``make dense-regions-routed``). The released
layout's average is 41% of its free area.

Power grid
~~~~~~~~~~

The chip's bumps are a fixed 50 um grid of alternating VDD and VSS, and the
abutted engines meet it at a different offset in each column and row. The
drop is therefore signed off at the worst offset. ``scripts/bump_worst.py``
scans the grid's offset over a whole period in 0.5 um steps, counts each
offset's whole pads of each net, takes the offset with the fewest of either
net and then the farthest point from them, and writes that offset's feed
points into ``signoff/ufd_engine_dense_bumps.toml``, from whole pads only. For
the derivative the worst offset puts a VDD bump at (27.5, 16.0) um: three
whole pads of each net, and a point 122.3 um from the nearest whole VDD pad.
Half of all offsets leave three whole pads of each net.

The grid keeps the released layers and widths with two changes:

- M7 has four times the released straps in the core (a VDD and VSS pair
  every 2.7 um) and twice over the macros (every 2.16 um), each 0.544 um
  wide, under M7's width limit of 0.64 um. With the released straps the drop
  at the worst offset was 3.42% on VDD, at the north row's east end and the
  FIFOs. With the denser M7 it is 2.92% on VDD and 2.78% on VSS.
- The M6 straps stop at the keep-out's edges. M6 is the one layer that
  carries wires east and west across the keep-out, and nothing inside it
  draws current.

Fill
~~~~

The kit update bans the one-site SLVT filler, which the filler placement
takes for a one-site gap between two SLVT cells. The derivative places it as
the released levels do and swaps each one for the RVT filler of the same size
in its final stage, so that no banned instance remains.

Clock tree
~~~~~~~~~~

The tree is built as at the released levels, and its inner slew is also
aimed at 30 ps. Without an inner aim, a spatial index request gate drove six
large leaf buffers along the south row, and their inputs saw 77 ps at SS, over
the 60 ps to which the clock report holds every pin of the tree. An aim of
50 ps was enough at the released grid, but the dense M7 straps leave the
clock's wires fewer M7 tracks, and the routed trunk then reached 79 ps. At
30 ps the worst pin of the tree is 49.7 ps at SS.

Speed grade of release 1.3
--------------------------

A window's clusters are committed about 2,156 core cycles after its seal, 2.7
us at 800 MHz. A chip that waits for the decoder before its next logical
operation takes ``ufd_engine_fast``, a 1 GHz bin of the same engine, in which
the window closes in 2.16 us. It implements release 1.1's function (the
patched copy that ``ufd_engine_eco2`` reads) afresh from a synthesis at a
1.0 ns core clock, on the kit update's views, in ``ufd_engine_eco2``'s
outline. The RTL, the four lanes, the testbench and its cases are unchanged,
and the released levels keep their settings, scripts, constraints and
databases.

Targets
~~~~~~~

The targets are the released levels', with these changes and additions:

- ``core_clk`` at 1.0 ns in the functional mode, with the released 5% OCV,
  25 ps setup and 8 ps hold uncertainty. The link clock, scan shift and the
  port budgets stay (``syn_*`` 1.4 ns on ``link_clk``, ``clu_*`` 500 ps on
  ``core_clk``).
- Hold of at least 15 ps at FF in sign-off's figure.
- Static drop at the released bump map no higher than ``ufd_engine_eco2``'s
  2.25% on VDD and 1.60% on VSS (review row S1).
- The outline, keep-out, every pin's layer and place, the pin order and the
  M9 supply pins of ``ufd_engine_eco2``. Inside the keep-out every shape from
  M5 up is one of ``ufd_engine_eco2``'s (S2).
- The mean register clock arrival of each clock at SS, TT and FF within 10 ps
  of ``ufd_engine_eco2``'s (S4): at release 1.3 244.5, 179.7 and 143.3 ps for
  ``core_clk``, 63.0, 46.4 and 37.5 ps for ``link_clk``, and on the layout of
  release 1.7 those of Integration of ufd_engine, section Release 1.7.

What changes for the chip is the clock period and the supply current. The
integration notes give both.

Timing budget at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

At 800 MHz the sign-off's worst paths end in a wall at about +197 ps: a
lane's query pipeline, the find loop's second cycle and the lane distance
test, each about 18 cells of mostly small RVT gates. The shorter period takes
250 ps from every path. At SS an LVT NAND2x1 is about 20% faster than the RVT
one and an SLVT one about 32%, and upsizing adds to that.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 1.0 ns
     - made of
   * - SRAM read to its return register
     - 735 ps after the macro's output
     - 240 ps derated clock-to-output, then steering into the return
       register; the most room of any class
   * - find loop, second cycle
     - 925 ps
     - flop, compare, bank steering, arbitration, the 8-way fan-out along the
       root-table row and 50 ps of SRAM setup; it cannot be pipelined
   * - lane distance test and query pipeline
     - 950 ps
     - about 18 cells from the query registers to the hit flags
   * - ``clu_*`` outputs and ``clu_ready``
     - 475 ps inside the block
     - 500 ps from the mean register arrival, 25 ps uncertainty
   * - ``syn_*``
     - 1.3 ns inside the block
     - 1.4 ns on ``link_clk``, 100 ps uncertainty

Each budget is the period less the 25 ps setup uncertainty (for the SRAM
read, also less the macro's clock-to-output), at SS with 5% derates, and the
capture register's setup comes out of it.

Closure by path class
~~~~~~~~~~~~~~~~~~~~~

Synthesis runs at the 1 GHz clock and picks each cell's threshold and drive
for its path. The first placement, after the scan stitch and before any
repair, with scan flops, clock gates, OCV and uncertainty in and ideal clocks,
had these worst paths at SS (``make fast-paths``, commit d1f7153):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - worst path
   * - bank arbitration into the engines
     - -83.1
     - root table 5's ``eng_last`` to engine 6's ``req_target``
   * - dispatcher and window control
     - -61.3
     - ``window_ctrl``'s ``round_g`` counter back to itself
   * - index and directory control
     - +24.9
     - ``defect_extract``'s ``tok_mask`` to the index's ``held_count``
   * - other root-table inputs
     - +52.9
     - root table 5's ``eng_last`` to its address
   * - lane pipeline (query, distance test)
     - +70.9
     - lane 1 ``pipe3`` to ``query4``
   * - SRAM read to its return register
     - +93.3
     - root table 7 to engine 3
   * - find loop, second cycle
     - +147.3
     - engine 0 ``req_write`` to root table 5's address
   * - ``clu_ready`` and ``clu_*``
     - +177.0 and +190.9
     - into and out of ``cluster_out``

The plan by class:

- Find loop. Closed by cell choice, sizing and placement: the union-find
  engines stay under the root-table row, and the repairs after placement,
  after the tree and on the global routes choose threshold and drive by
  slack. No macro moves.
- Arbitration, window control, lanes, index and directory control. Repair by
  sizing and threshold. No path class needed a retiming patch.
- Ports. Met with margin; the port buffers of the released levels stay.
- Useful skew is not used.

The repairs by stage (the worst path at SS over all classes, ``make
fast-paths``): -83.1 ps before repair, +83.1 ps after placement's repair,
+49.9 ps after the tree's repair, +57.6 ps after the repair on the global
routes. The run record gives each class after each repair, and the routed and
signed-off figures.

Crossings and resets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level has its own constraints (``constraints/fast``). Every bound that
follows from the core period is 1.0 ns there: the raw resets' bound in the
functional mode, and the Gray pointer and handshake bounds between the clocks
in both modes. At 1.25 ns the read pointer could change on consecutive 1.0 ns
edges while its bits differed by up to 1.25 ns, so a link edge could capture
a code two steps ahead. The reset bound in shift mode stays at half the shift
period. ``scripts/check_bounds.py`` fails a crossing bound above the level's
core period and a reset bound above its mode's core period, for each of the
five levels (``make bound-check``). The hand-off SDC and Liberty views of the
level come from its own constraints.

Vt policy
~~~~~~~~~

LVT and SLVT go where a path needs them: synthesis chooses each cell's
threshold for its path, and the repairs change thresholds by slack. No cell is
swapped by a blanket rule. The repair on the global routes sizes all cells
together for slack and area, so some faster cells also land on paths that
met. The kit update's
bans hold (no smallest-drive SLVT cell, no SLVT sequential cell), and SLVT
stays within 28% of the instances. The run record gives the mix.

Drop-in for ufd_engine_eco2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

What stays identical for the chip, and how the layout keeps it:

- Outline, rows, keep-out and macro places: the released floorplan and macro
  scripts, unchanged.
- Pins and pin order: ``flow/pins.tcl`` places every signal pin where
  ``ufd_engine_eco2``'s routed layout has it, at every level on the released
  outline. ``scripts/pin_table.py`` writes it, and ``make fast-pin-table``
  fails if it differs from the table of that layout. A fresh pin placement
  follows the netlist and moved 75 of the 218.
- Supply pins and the M8 and M9 mesh: as released.
- Metal over the keep-out: obstructions keep signals off the keep-out from M5
  to M7 from the power stage, where the placer's routing estimates see them,
  to the final stage, which takes them off. The M7 straps stop at its edges.
  What remains there is the released M5, M6, M8 and M9 grid, a subset of
  ``ufd_engine_eco2``'s shapes. The 278 nets that crossed the keep-out at
  ``ufd_engine_eco2`` go round it, and the rows stop 2.16 um from it to give
  their detour room.
- Clock arrival: a BUFx12f stands just inside the ``core_clk`` pin, as in the
  derivative. The clock stage builds the tree with an inner slew of 30 ps,
  then tries a buffer behind the port buffer against the aim, which is
  ``ufd_engine_eco2``'s mean register arrival at SS in the flow's report, and
  keeps the one closest to it, or none. The aim is 244.5 ps, release 1.6's
  arrival, and the frozen design's tree is aimed at it in the same way, so
  that ``ufd_engine_eco2`` keeps the arrival that the chip was balanced to.
  At release 1.3 the clock stage also tried 40 ps and kept the earlier tree.
  On the layouts of release 1.7 the 40 ps trees passed 60 ps on their routed
  trunks.

``scripts/check_dropin.py`` compares the two levels' routed DEFs, abstracts,
pin order files and clock summaries (``make dropin``), and fails on the case
in ``tests/cases/dropin`` (``make test-dropin``).

Power grid
~~~~~~~~~~

At 1 GHz the macros draw about a tenth more. With the released grid the drop
at the released bump map was 2.55% on VDD and 1.77% on VSS, at the south-east
corner and beside the north row's west end. M8 and M9 stay as released, since
the M9 straps are the supply pins. M7 carries current north and south under
the mesh, so it gets four times the released straps in the core (a pair every
2.7 um) and twice over the macros (every 2.16 um), each 0.544 um wide. Three
times in the core with twice over the macros left 1.62% on VSS; four times
gives 2.14% and 1.54% on the signed-off layout.

Fill
~~~~

As in the derivative, the one-site SLVT filler that the filler placement puts
between two SLVT cells, a cell that the kit update bans, is swapped for the RVT
filler of the same size in the final stage.

Power recovery of release 1.4
-----------------------------

At 1 GHz ``ufd_engine_fast`` draws 140.3 mW in the workload (sign-off of the
release 1.3 build, commit ebd4ed3). Sign-off's instance power of that build
splits it as follows:

.. list-table::
   :header-rows: 1

   * - part
     - power
     - made of
   * - the limits' 3 mW a macro
     - 66.0 mW
     - constant, not recoverable
   * - macro clock pins
     - 60.9 mW
     - 2.69 mW in each of the 20 banks, and 3.53 mW in each FIFO register
       file (2.69 mW read clock and 0.84 mW write clock at 312.5 MHz)
   * - macro leakage
     - 2.8 mW
     -
   * - flip-flops
     - 5.96 mW
     -
   * - other logic and clock buffers
     - 4.59 mW
     -

A macro clock pin takes 1.345 pJ at every edge, rising and falling, whether
or not the macro is enabled. The engine is busy for about 2,150 cycles of each
window's 16,000 at 1 GHz, so most of the clock pins' power is spent in cycles
without an access. ``ufd_engine_lp`` is the speed grade with the clock of each
SRAM and the read clock of each register file gated by the registers that hold
the macro's accesses. A patch adds the gates to the patched copy of release
1.1, and the released levels keep their RTL, settings, scripts, constraints
and databases.

Targets
~~~~~~~

- Release 1.1's function at a 1.0 ns core clock.
- A drop-in for ``ufd_engine_eco2``, as ``ufd_engine_fast`` is.
- Power in the workload of at most 100 mW, as sign-off's ``power_mw`` over the
  whole workload run.
- Static drop over a window's busy interval, from the seal to its WINDOW_END,
  no higher than ``ufd_engine_eco2``'s 2.25% on VDD and 1.60% on VSS at the
  released bump map.
- Every other target of the speed grade.

Clock enables
~~~~~~~~~~~~~

Each gate is an ICG behind ``clock_gate``, and its test enable is
``scan_en``, as for the other clock gates.

.. list-table::
   :header-rows: 1

   * - banks
     - gate
     - enable
     - formed from
     - clocked cycles
   * - index banks (8 ``sram_256x32`` in ``spatial_index``)
     - ``u_clock_gate`` in the wrapper
     - ``bank_ce[b]``
     - the registered request at the pin
     - exactly the access cycles
   * - directory banks (4 ``sram_256x32`` in ``row_directory``)
     - ``u_clock_gate`` in the wrapper
     - ``bank_ce[k]``
     - the registered request at the pin
     - exactly the access cycles
   * - root-table banks (8 ``sram_256x34`` in ``uf_bank``)
     - ``u_clock_gate`` in the wrapper
     - ``init_held[b]``, a valid writer slot for the bank, or an engine
       request to the bank (the engine targets the bank and reads or holds
       the write token)
     - ``init_held``, the writer's slot registers, the engines'
       ``req_target`` and ``req_write`` and the token register
     - exactly the access cycles, since ce at the pin is high exactly when
       one of these is
   * - FIFO read clocks (2 register files in ``link_fifo``)
     - ``u_read_gate`` in ``regfile_64x64``
     - ``beat_valid`` or ``read_gray != write_gray_seen``
     - the output-valid register and the read and synchronized write pointers
     - every cycle with a beat at the head and the cycle after a read, a
       superset of the read cycles
   * - FIFO write clocks (``link_clk``)
     - none
     -
     -
     - every link cycle

The rule is by clock edge. A gate's enable must be high in every cycle whose
closing rising edge samples the bank's ce (ren for the register files) high,
that is, in the same cycle as ce at the pin, and it may be high in more. The
ICG latches its enable while the clock is low, so an enable that is high in
cycle N opens the edge at the end of cycle N.

Accesses under the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is formed from the same registers that form ce at the pin, so it
follows the access wherever the access comes from:

- The first access after each reset. Every enable register resets with its
  requester, so no enable is stale and none is lost.
- The directory build and the re-initializations at the seal. INIT reaches
  the root-table banks through ``init_held``, which is in the enable.
- The sweep's read-modify-writes, in which each read and each write is its
  own ``bank_ce`` cycle.
- The output pass's reads and consumed writes.
- A stall, since a held request keeps ce and so the enable.
- A FLUSH or CONFIG in mid-window, which acts through the same request
  registers.
- Scan shift, where ``scan_en`` opens every gate.

Enables by phase would not serve. Every index and directory request passes
``bank_ce`` one cycle after the crossbar, so a phase flag falls one cycle
before the last append of a round and the last directory write of a seal
reach the bank. ``union_find`` leaves ``init_held`` out of its busy flag. The
builder's index reads, the sweep's snapshot writes and the output pass's reads
and consumed writes all fall outside "appends or searches".

The FIFO write clocks stay ungated. The link side has no register that
predicts ``syn_valid``, so an enable from the FIFO's occupancy would drop each
packet's header beat. The only register that covers every write is
``syn_ready``, which is high whenever the FIFO is not full. A write gate would
then save almost nothing, while its delay of about 65 ps would move the link
registers' arrival out of the 10 ps drop-in window.

Every reader samples macro read data only in the cycle after its own access:
the index banks' return registers through ``bank_read``, the directory lanes'
return registers, the root-table readers one cycle after their grant and the
FIFO head through ``beat_valid``. Read data that holds under a stopped clock
instead of changing therefore changes nothing.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

The find loop and the bank arbitration are the worst paths at 1 GHz, so the
enables stay out of the arbitration and steering cone. The enable path into a
gate is a register and a few gates, against a gate clock tapped earlier in the
tree.

Clock tree
~~~~~~~~~~

Each gate hangs on the tree net that fed its macro. The clock stage takes the
gate and the macro pin off the tree before the tree is built, and afterwards
places the gate where the macro's buffer stood in the released tree, beside
the nearest leaf, and the macro's own BUFx16f beside the pin. The gate is
tapped on the leaf's branch as many levels up as brings the macro pin's
arrival at SS closest to that of the leaf's registers, so the macro pins keep
their arrival against the registers that launch into and capture from them.
At the north row a leaf stands up to 36 um from its macro, so the gate is the
smallest of ICGx1 to ICGx5 that keeps the edges at the buffer and the pin
within 45 ps at SS on the placement estimate. Every clock-tree pin must stay
within 60 ps of slew at SS, TT and FF in both modes.

Power grid
~~~~~~~~~~

The grid starts from ``ufd_engine_eco2``'s, with the released M7 straps.
Straps below M8 are added only if the drop over the busy interval needs them,
and M8 and M9 stay as released. Global routing must show no overflow.

The engine's busy interval of about 2,150 ns a window is direct current for
the grid, and the 16 engines of the chip seal together on one round clock.
The drop is therefore judged over that interval by a second sign-off
configuration of the level, against ``ufd_engine_eco2``'s 2.25% on VDD and
1.60% on VSS.

Power budget
~~~~~~~~~~~~

The budget is an estimate from the split above. Without the 60.9 mW of macro
clock pins the speed grade draws 79.4 mW. The core banks clocked in about 13%
of the cycles and the ungated write clocks add back about 9 mW, which gives
about 88 mW against the limit of 100 mW. The workload in fact clocks the core
banks in 1 to 3% of its cycles, and sign-off measures 81.8 mW over the
workload and 92.2 mW over its longest busy interval.

Verification
~~~~~~~~~~~~

- Sign-off's function checks run the unchanged testbench and cases.
- A formal proof for each bank group shows that no bank is accessed at a
  rising edge whose clock is gated (``make gating-proof``). It fails on an
  enable taken one cycle ahead (``make test-gating-proof``).
- A short run counts each bank's clocked cycles against the rule of Clock
  enables above (``make gating-count``). It fails on a clock kept running
  (``make test-gating-count``).

Spare-cell fabric of release 1.5
--------------------------------

``ufd_engine_lp`` is the die that the decoder chip carries, and none of its
cells is spare, so a fix found after its base masks would need new base
masks. ``ufd_engine_spare`` is the power recovery laid out anew with a fabric
of spare cells, and a later change takes cells from it by wiring alone. The
function, the synthesized netlist, the constraints, the macro and pin places,
the grid and the clock structure are those of ``ufd_engine_lp``, and every
target of that level holds.

Placement rule
~~~~~~~~~~~~~~

The fabric stage (flow/spare/6_fabric.tcl) runs on the power recovery's
database after the grid and before global placement. It reads the rows, the
macros with their 1.08 um halo, the placement blockages (the keep-out) and the
cells already placed (taps and end caps), and names no logic of the block.

- Grid points stand on a square grid of 22 um pitch, centred on the rows'
  extent: 9 columns and 6 lines, 54 points.
- A point inside a macro, a halo or the keep-out moves to the nearest free
  site within half the grid's diagonal (15.6 um). A point with no free site
  within that distance is left out. None is in this floorplan.
- Each cell of the group takes the free site nearest to the point within
  11 um, so that a group fills the rows around its point and also fits an
  8 um channel between macros. The cells of a group abut, and keep 0.216 um
  from macro halos, blockages, taps and end caps.
- Every other point, in a checkerboard, also holds an LVT copy of the gates.
- The cells are fixed, so that global placement and every later step work
  around them, and named ``spare_GROUP_CELL`` (``_lvt`` for the copies).

On a square grid the farthest point from every group is the centre of a grid
square, hypot(11, 11) = 15.6 um away. A point moved out of a macro adds up to
the group's own extent, so every logic cell lies within 17.5 um of a group of
RVT spares, and within 30 um of LVT copies, whose grid is the checkerboard's.
These are the limits of the fabric check below.

Group
~~~~~

.. list-table::
   :header-rows: 1

   * - cells
     - masters
     - inputs
     - output
   * - 2 inverters
     - ``INVx3``
     - tied low
     - open
   * - 2 NAND2
     - ``NAND2x1``
     - tied low
     - open
   * - 2 NOR2
     - ``NOR2x1``
     - tied low
     - open
   * - AOI21 and OAI21
     - ``AOI21x1``, ``OAI21x1``
     - tied low
     - open
   * - XOR2
     - ``XOR2x1``
     - tied low
     - open
   * - strong buffer
     - ``BUFx8``
     - tied low
     - open
   * - flip-flop
     - ``SDFHx1`` (the scan form of the block's flops)
     - D tied low, SE on ``scan_en``, SI from the chain, CLK on the ungated
       ``core_clk``
     - QN to the next scan input
   * - tie cells
     - ``TIELOx1``, ``TIEHIx1``
     -
     - low to the group's inputs, high open

Every group is RVT. The LVT copy holds the same gates and a ``TIELOx1`` of
its own. A group takes 13 cells, and 24 with the copy. The gates take x1
drives or above, since a spare often drives a longer wire than its
neighbours.

The gates and tie cells are marked don't-touch, so that no repair sizes,
buffers or removes them. The spare flop is left free, since the tree builder
stops at a flop that it may not touch.

Spare flip-flops
~~~~~~~~~~~~~~~~

Each spare flop's clock pin joins the ``core_clk`` port net in the fabric
stage, ahead of the scan stitch and the tree. The stitch then orders it into
one of chains 1 to 7 by its place, and the tree hangs it on an ungated leaf.
A spare taken onto the clock net of its nearest register could land behind
one of the RTL's clock gates (the history gate, a lane's queue gates,
``union_find``'s gates) or on ``link_clk``, and would then capture only when
that unit is enabled. The clock tree is frozen for a metal-only change, so
the spare could never be moved off it. Using a spare flop later changes
neither the tree nor the chains, and every spare flop is shifted by the
chain tests of the base.

Unloaded cells
~~~~~~~~~~~~~~

The spare gates have tied inputs and no load, and the spare flops hold a
constant. They do not count against the rule that every cell serves the
function: they are kept for later changes, which connect them by metal
alone.

Cost
~~~~

The release run's sign-off of the two levels (run record *Spare-cell fabric
of release 1.5*) gives the fabric's cost against ``ufd_engine_lp``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ufd_engine_lp``
     - ``ufd_engine_spare``
   * - placed cells
     - 50,789
     - 52,121, of which 999 spares
   * - cell area
     - 7,184.9 um2
     - 7,286.6 um2, of which 113.0 um2 spares (1.55%)
   * - power over the workload
     - 81.84 mW
     - 81.49 mW
   * - setup at SS, 1.0 ns
     - +92.7 ps
     - +83.1 ps
   * - hold at FF
     - +16.6 ps
     - +15.5 ps

The spares switch nothing, and their leakage and the 54 extra clock pins are
smaller than the spread between two layouts of one netlist. The fixed groups
cost the first placement 20 to 100 ps in the control path classes, and the
placer's routability aim is lowered from 85% to 80% to keep the global route
free of overflow with them.

Fabric check
~~~~~~~~~~~~

``make fabric-check`` measures the routed base. For each master of a group it
finds the largest distance from any logic cell to the nearest free spare of
that master, against 17.5 um for the RVT masters and 30 um for the LVT
copies. For each spare flop it traces the clock back through buffers alone
and requires the ``core_clk`` port. ``make test-fabric-check`` cuts two cases
from the layout, one with the group removed that leaves the widest hole and
one with a spare flop moved behind the nearest clock gate, and the check must
fail each for that reason alone.
