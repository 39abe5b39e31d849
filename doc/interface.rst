Interface of ufd_engine
=======================

The engine takes syndrome rounds on a 128-bit valid/ready link clocked by
``link_clk`` and returns clusters as 64-bit valid/ready records clocked by
``core_clk``. This note gives what is seen at the ports, bit by bit, and the
outcome wherever two requests can meet. The testbench is written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``link_clk``
     - in
     - 1
     -
     - west
     - link clock, 312.5 MHz
   * - ``link_rst_n``
     - in
     - 1
     - async
     - west
     - link domain reset, active low
   * - ``syn_valid``
     - in
     - 1
     - link_clk
     - west
     - beat offered
   * - ``syn_data``
     - in
     - 128
     - link_clk
     - west
     - beat
   * - ``syn_ready``
     - out
     - 1
     - link_clk
     - west
     - beat taken when ``syn_valid`` and ``syn_ready`` are both 1 at a rising edge
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - ``clu_valid``
     - out
     - 1
     - core_clk
     - east
     - record offered
   * - ``clu_data``
     - out
     - 64
     - core_clk
     - east
     - record
   * - ``clu_ready``
     - in
     - 1
     - core_clk
     - east
     - record taken when ``clu_valid`` and ``clu_ready`` are both 1 at a rising edge
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - shift enable, 0 in func: opens the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, 0 in func: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - see scan
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - see scan
     - south
     - chain outputs

``syn_ready``, ``clu_valid`` and ``clu_data`` come straight from registers.
``clu_data`` is held while ``clu_valid`` is 1 and ``clu_ready`` is 0, and
``clu_valid`` never falls before the record is taken, except by a core reset.
The sender may change ``syn_data`` and drop ``syn_valid`` at will, since the
engine takes a beat only on a rising edge with both signals high.

Scan chain 0 holds the link domain and is clocked by ``link_clk``. Chains 1 to
7 hold the core domain and are clocked by ``core_clk``. A chain shifts by one
flop on each rising edge of its clock while ``scan_en`` is 1. The chain outputs
are inverted or not depending on the flops' polarity, so a pattern is compared
after it has passed the whole chain.

Packets
-------

Every packet starts with a header beat. Bit 127 is 1 in every header and 0 in
every payload beat, and bits 127:124 give the kind.

.. list-table::
   :header-rows: 1

   * - kind (127:124)
     - name
     - beats
     - fields of the header
   * - ``4'h8``
     - SYNDROME
     - 1 + 8
     - 15:0 round number
   * - ``4'h9``
     - CONFIG
     - 1
     - 4:0 distance d, 13:8 window depth W, 23:16 boundary enables
   * - ``4'hA``
     - FLUSH
     - 1
     -
   * - ``4'hB`` to ``4'hE``
     - unknown
     - 1
     - dropped, and sets the error flag
   * - ``4'hF``
     - unknown, and an idle beat at ``ufd_engine_metal`` (Idle beats below)
     - 1
     - dropped, and sets the error flag, except at ``ufd_engine_metal``

All other header bits are reserved, sent as 0 and ignored.

Payload beat b (0 to 7) of a SYNDROME packet holds grid rows 4b to 4b+3. Bit
32i + j of the beat is the check at row y = 4b + i and column x = j. Bit 127 of
a payload beat (row 4b+3, column 31) is never a check and must be 0. Bits at
positions that are not checks at the current distance are ignored.

Check grid
----------

At distance d the checks lie on rows and columns 0 to d. The check at (y, x)
has type (x + y) mod 2. A position is a check when it is one of:

* interior: 1 <= y <= d-1 and 1 <= x <= d-1;
* north row y = 0 and south row y = d: type 0, with 1 <= x <= d-1;
* west column x = 0 and east column x = d: type 1, with 1 <= y <= d-1.

This gives d*d - 1 checks, 960 at d = 31.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - setting
     - field
     - legal values
     - default
   * - distance d
     - CONFIG 4:0
     - odd, 3 to 31
     - 31
   * - window depth W
     - CONFIG 13:8
     - even, 4 to 32
     - 32
   * - boundary enables
     - CONFIG 23:16
     - any
     - ``8'hC3``

Boundary enable bit 4T + S enables side S for checks of type T, with sides
numbered 0 west, 1 east, 2 north, 3 south. The default enables type 0 on west
and east and type 1 on north and south.

A CONFIG packet with an illegal d or W is dropped and sets the error flag. A
legal one ends the stream as a FLUSH does. The new settings apply to every
window sealed after it, and never to a window sealed before it, since the
engine first lets every earlier window send its WINDOW_END.

Streams and windows
-------------------

A stream is a run of consecutive SYNDROME rounds. After a reset, a FLUSH or a
legal CONFIG, the next SYNDROME starts a new stream. A new stream starts only
at round number 0, whose syndrome is taken against an all-zero previous round.

Round r of a stream gives the defects of the XOR of its syndrome with that of
round r-1, at the check positions of the current distance. Window k of a stream
covers stream rounds kW/2 to kW/2 + W - 1, so each window starts W/2 rounds
after the one before it. A window's round t is counted from its first round. A
window is sealed when its last round has arrived, or when the stream ends with
at least one of its rounds complete.

Two events restart a stream:

* a SYNDROME whose round number is not the one expected: the round after the
  last one received, modulo 2^16, or 0 at the start of a stream;
* a SYNDROME packet cut short, by a link reset or by a header beat arriving in
  place of a payload beat. The defects of the cut round are removed.

A restart ends the stream as a FLUSH does and sets the error flag. The first
complete round after a restart only reloads the previous-round register and
gives no defects. The rounds after it form a new stream, whose first window has
a past edge (below).

Framing details
---------------

* A header arriving in place of a payload beat first cuts the packet, then is
  decoded as a new packet. A SYNDROME packet cut right after its header is a
  cut packet too. A link reset changes nothing when no packet is in progress
  as the core stops reading.
* The SYNDROME whose round number causes a restart is itself the reload round
  when it completes. After a restart the next complete round reloads the
  register whatever its number, and the round after it starts the new stream.
* A FLUSH or a legal CONFIG also cancels a pending reload: the next SYNDROME
  starts a new stream at round 0.
* At the end of a stream only the open window, the next one to be sealed, is
  sealed. The window that a CONFIG seals still uses the old settings, while the
  new distance applies at once to the rounds after the CONFIG.
* A flag whose event comes while no window is open goes to the next window
  sealed, which may belong to a later stream.

Spatial index capacity
----------------------

A row is one grid row of one round with all its defects. It is stored whole in
one of four classes of 510 slots. Its home class is (N + y) mod 4, with N the
round number of its SYNDROME header and y the row. An entry holds its slot
from its append until its window advances, that is until the WINDOW_END of the
window that has the entry's round in its first W/2 rounds, or of the window
that commits every round at the end of a stream. The entries of a cut round are
removed at once.

A row goes to its home class when that class has room for it. Otherwise the
append waits until the index holds nothing but rounds of the window being
filled, then tries the home class again, then the class with the most free
slots (the lowest class number on a tie). When that class has no room either,
the row is dropped and the overflow flag is set. The stored and dropped rows
therefore do not depend on timing. A row can be dropped only when the window
being filled already holds at least 1,920 entries, and a row of one defect only
at 2,040.

Clustering
----------

Within a window, defects a and b of one check type are at distance
``D = |dt| + max(|dy|, |dx|)``. A defect at window round t is at distance x from
the west side, d - x from the east side, y from the north side, d - y from the
south side, R - t from the future edge, where R is the number of rounds in the
window (W unless the stream ended first), and t + 1 from the past edge where the
window has one.

Every defect of a sealed window starts as its own cluster with radius 0, odd
parity and no boundary. It is committed when its round t is below W/2, or when
the window was sealed by the end of its stream. A cluster is active while its
parity is odd and it has no boundary. Growth round g runs for g = 1, 2 and so
on, and each round first gives every cluster that is active at its start the
radius g. Then, with clusters, activity and radii as they stand at that point:

* defects a and b of clusters A and B, A not B, at least one of them active,
  merge when 2D <= r(A) + r(B);
* a defect a of an active cluster A reaches a side enabled for its type, the
  future edge or the past edge when 2 x distance <= r(A).

A merge adds sizes, XORs parities, ORs commit flags, keeps the lower boundary
code of the two and sets the radius to g. A cluster that reaches boundaries
takes the lowest code among them and its own. A finished cluster keeps the
radius of the round in which it finished. Growth stops at the first round that
starts with no active cluster, or after round 63. A cluster still active then
takes the future-edge code and is flagged as unfinished.

The clusters after each round are the connected components of the earlier
clusters and that round's pairs, so they do not depend on the order of
operations inside the engine.

.. list-table:: Boundary codes
   :header-rows: 1

   * - code
     - meaning
   * - 4T + S
     - side S, for a cluster of type T
   * - 8
     - future edge
   * - 9
     - past edge
   * - 15
     - none

Committed clusters are output and their defects consumed. The other defects of
the window are carried into the next window, where they are singletons again.

Records
-------

Each record is 64 bits, and bits 63:62 give its kind. Unused bits are 0.

.. list-table:: DEFECT (63:62 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 61:46
     - round number, as it arrived in the SYNDROME header
   * - 45:41
     - row y
   * - 40:36
     - column x
   * - 10:0
     - cluster id

.. list-table:: CLUSTER (63:62 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 61:46
     - window number
   * - 45:35
     - size, in defects
   * - 34
     - parity
   * - 33:30
     - boundary code
   * - 29
     - unfinished
   * - 10:0
     - cluster id

.. list-table:: WINDOW_END (63:62 = 2)
   :header-rows: 1

   * - bits
     - field
   * - 61:46
     - window number
   * - 45:35
     - committed defects
   * - 34:24
     - committed clusters
   * - 23:13
     - committed clusters with a side code (0 to 7)
   * - 12:7
     - rounds in the window, R
   * - 6
     - past edge
   * - 5:2
     - error causes
   * - 1
     - overflow
   * - 0
     - error

Kind 3 is never sent. Windows are numbered from 0 after a core reset, across
streams, modulo 2^16.

Every record of a window comes before its WINDOW_END, and windows come in
order. Within a window, the order of DEFECT and CLUSTER records is free. The
cluster id is the id of the cluster's root defect, so which member names a
cluster is free too. The clusters themselves, as sets of defects, their sizes,
parities, codes and flags, and the WINDOW_END counts are fixed by the rules
above.

Error and overflow flags
------------------------

Each flag belongs to the window being filled when its event occurs: the next
window to be sealed. It is reported only in that window's WINDOW_END, and the
window after it starts with both flags clear. The error flag is set by a
restart, a dropped CONFIG, an unknown kind and a payload beat discarded while a
header was expected. The overflow flag is set when a defect is dropped because
the spatial index holds nothing but the window being filled. Whether a row
dropped from a round that is later cut leaves the overflow flag set is free.

Bits 5:2 of WINDOW_END give the causes of the error flag, one bit each, and
bit 0 is the OR of them. ``ufd_engine_eco2`` sends the causes, while
``ufd_engine`` and ``ufd_engine_eco`` send bits 5:2 as 0.

.. list-table:: Error causes in WINDOW_END
   :header-rows: 1

   * - bit
     - cause
   * - 2
     - a SYNDROME whose round number is not the one expected (restart)
   * - 3
     - a SYNDROME packet cut short, by a link reset or by a header in place of
       a payload beat
   * - 4
     - a CONFIG with an illegal d or W, dropped
   * - 5
     - a header of unknown kind, or a payload beat discarded while a header
       was expected

A cause bit is attributed as the error flag is. It belongs to the window being
filled when its event occurs and goes to the next window sealed when no window
is open. The window after it starts with every cause clear.

Each bit names the event, not the way the engine handles it:

* A packet cut during a reload round sets bit 3 only.
* A header that cuts a packet is never judged by its round number, so it sets
  bit 3 only.
* A cutting header of unknown kind sets bit 3 in the window that the cut seals
  and bit 5 in the next window sealed. A cutting header that is an illegal
  CONFIG does the same with bit 4.

Two or more bits meet in one record in two cases. An event that does not end
the stream (a dropped CONFIG, an unknown kind or a stray payload beat) can be
followed in the same window by a restart or a cut. Several events can also
come while no window is open, and all of them go to the next window sealed.

Cycle bounds
------------

A few small windows have cycle bounds that follow from the latencies and
rates of Specification of ufd_engine. Each is measured at the ports, from the
seal to the WINDOW_END. The seal is the first core edge after the link edge at
which the window's last beat was taken (the last payload beat of its last
round, or the FLUSH that ends its stream). ``clu_ready`` is held at 1, and the
window before it has sent its WINDOW_END before the window's first beat.

This document uses these figures of the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - section of the specification
   * - seal of a window
     - about 300 cycles, of which 256 write the 1,024 directory entries on
       four banks
     - Window sequence
   * - query, issue to candidate
     - at most 9 cycles
     - Slot schedule and query path
   * - slot period F
     - 5 cycles, four lane slots and the service slot
     - Slot schedule and query path
   * - index entry in a phase
     - 5/4 cycles, since the phase takes the four lane slots of every five
       cycles
     - Window sequence, Slot schedule and query path
   * - find hop
     - 2 cycles, one root-table read and one compare
     - Union-find unit
   * - request at the union writer
     - one at a time. A contact of a singleton is one hop and the cycle that
       takes its result, 3 cycles
     - Union-find unit
   * - record
     - one a cycle at the cluster port
     - this document, Ports

The windows are:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - window
     - bound (cycles)
     - derivation
   * - one round without defects (d = 31, W = 32)
     - 300
     - The seal alone, since there is nothing to grow or output.
   * - 240 defects in the even rounds 0 to 14 of a 15-round window, on the
       west column (odd rows) and the east column (even rows), both sides
       enabled for type 1 (enables ``8'h30``)
     - 2,436 (the bound of the window above, 300, + 2,136)
     - Every defect touches its side in growth round 1, so the union writer
       takes 240 contacts back to back. Each defect costs 5/4 for its entry
       in the seal, 5/4 in each of the two sweeps, 3 at the writer and 2 for
       its DEFECT and CLUSTER records, 8.75 in all, or 2,100. Each of the four
       phases (seal, sweep, search, output) adds at most one 9-cycle path.
   * - one defect (0, 15, 1) in an 8-round window, no side enabled
       (d = 31, W = 16)
     - none, the reference for the next window
     - The defect grows for 16 rounds until it reaches the future edge.
   * - four defects (0, 15, 1), (0, 16, 30), (0, 15, 2) and (0, 16, 29),
       otherwise as above
     - the window above + 242
     - Their balls cover the same number of rows, and they meet nothing.
       Each lane owns its own slots, so the four balls are walked side by
       side in the time of one. Each of the three further defects adds one
       hop to each of the 17 sweeps (102). Each of the 16 searches waits at
       most one slot period and one dispatch cycle for each further defect
       (128). The output pass takes a hop and two records more for each
       (12).
   * - after 508 entries of class 3 in windows of their own, the last two
       windows again, so that the four-defect window's class-3 range ends
       past the wrap from slot 509 to slot 0
     - the one-defect window + 242
     - The wrap changes no access, since two consecutive slots lie in
       different banks also across it (*Specification of ufd_engine*,
       section Memories), and the derivation above holds.

The latency case of the testbench (``+case=latency``) sends the first four
windows in this order and checks each bound. Run latency_wrap sends them, then
the class-3 fill and the last two windows again.

Resets
------

Both clocks must run while either reset is asserted. Outside a reset and its
release, either clock may stop between packets. Each reset must stay asserted
for at least 64 ns. Assertion and release are both synchronized into each
clock domain, so every port changes only on its own clock.

A core reset alone lowers ``clu_valid`` and ``syn_ready`` at an edge of their
own clocks first, then clears the whole core: window state, spatial index
pointers, the stream state (the next round is taken against zero or reloads),
configuration (back to its defaults), window numbers and flags. Beats in the FIFO are dropped. ``syn_ready`` rises
again only after the core is out of reset.

A link reset alone lowers ``syn_ready`` at a link clock edge, then drops the
FIFO contents and any partial packet. A cut SYNDROME packet restarts the stream.
The window state is kept, and windows already sealed are output as usual.

No port takes a transfer while the logic behind it is in reset: ``syn_ready``
is 0 while either domain is in reset, and ``clu_valid`` is 0 while the core is.
``syn_ready`` is closed at most 32 ns after either reset pin falls, and
``clu_valid`` at most 32 ns after ``core_rst_n`` falls. A port may still
complete a transfer before that, while the logic behind it runs.

``syn_ready`` rises at most 9 link edges and 9 core edges (40.05 ns at the
rated clocks) after the later reset pin rises. The longest release is that of
the core reset, alone or with the link reset, in the steps of Specification of
ufd_engine, section Resets, with a synchronizer counted at three edges:

.. list-table::
   :header-rows: 1

   * - step
     - link edges
     - core edges
   * - core reset release synchronized
     -
     - 3
   * - hold lowered
     -
     - 1
   * - hold synchronized into the link side
     - 3
     -
   * - closed and the acknowledge lowered, FIFO reset dropped
     - 1
     -
   * - acknowledge synchronized into the core
     -
     - 3
   * - release flag cleared, then stopped lowered
     -
     - 2
   * - stopped synchronized into the link side
     - 3
     -
   * - open flag, then ``syn_ready`` raised
     - 2
     -
   * - total
     - 9 (28.8 ns)
     - 9 (11.25 ns)

A link reset released alone or after the core's takes a shorter path from its
own pin: the link reset synchronized and closed lowered (4 link edges), closed
synchronized into the core and stopped lowered (4 core edges), then the last
two rows (5 link edges), 9 link and 4 core edges in all.

Idle beats (``ufd_engine_metal``)
---------------------------------

The chip's link fills its gaps with idle beats. At ``ufd_engine_metal`` a
beat whose bits 127:124 are ``4'hF`` is an idle beat, and every other level
reads it as a header of unknown kind.

.. list-table::
   :header-rows: 1

   * - what
     - idle beat at ``ufd_engine_metal``
   * - link
     - taken by the handshake, as any beat with ``syn_valid`` and
       ``syn_ready`` high
   * - ``syn_ready``
     - unchanged: the beat takes no FIFO entry, so ``syn_ready`` is what it
       would be with ``syn_valid`` low in that cycle
   * - FIFO
     - not written, and its write pointer does not step
   * - packets
     - none cut: an idle beat between packets, between the payload beats of a
       SYNDROME packet or inside a run of stray payload beats leaves the
       packet and its framing as if the beat had never been sent
   * - records and flags
     - unchanged: no record, no error flag, no cause bit
   * - payload beats
     - never idle, since bit 127 of a payload beat is 0

Kinds ``4'hB`` to ``4'hE`` stay unknown at every level: such a header is
dropped, cuts a packet in progress, and sets the error flag and cause bit 5
of the WINDOW_END. A sender for the other levels must not send idle beats.
