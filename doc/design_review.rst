Design review of ufd_engine
===========================

Before design work, the plan was worked through case by case against the
requirements (area and pins against the floorplan, timing budgets, clocks and
power, and the design's own hazards). Each fault below was shown with a failing
case and is fixed in Specification of ufd_engine. R1 to R10 come from the first
reading and S1 to S6 from a second one. The results are those of the sign-off
pass recorded in the run record *Sign-off pass of the frozen design*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - d = 31, W = 32. A CONFIG with d = 15 and W = 16 arrives while window n
       is growing. Applied at once, it changes n in mid-growth (east distance
       15 - 20 < 0, future edge at 16 - t), and window n+1, filled at d = 31,
       is clustered at d = 15. The clusters depend on when the packet lands.
     - serious
     - CONFIG ends the stream as FLUSH does. Its settings wait until every
       earlier window has sent its WINDOW_END.
     - bench run config_flush, with CONFIG during growth and during the seal,
       clusters equal to the model's, and bench run backpressure, with CONFIG
       behind a stalled output (passes)
   * - R2
     - Each class had a fixed 510 slots. With 2,040 defects spread evenly at
       random, some class passes 510 in almost every window (12% of windows
       already at 1,900), and defects were lost below the stated capacity.
       Consumed defects of carried rounds also left holes.
     - serious
     - A row that does not fit its home class goes whole to the class with the
       most free slots, named in its directory entry. Consumed entries count in
       the window of their rounds. The exact bound is in the specification
       (Index capacity): no loss up to 1,950 defects a window, and up to 2,040
       a loss only when no class has room for a row.
     - bench run dense, about 2,000 defects with one class over 510, no loss,
       overflow flag only past the bound, nine-cycle assertion on home rows
       (passes)
   * - R3
     - A core reset after beat 3 of a SYNDROME packet. The sender goes on with
       beat 4, which is read as a header. If its top bits match a kind, the
       framing stays four beats off, or random settings are applied.
     - serious
     - Bit 127 is set in every header and clear in every payload beat, since
       position (4b+3, 31) is never a check. After any reset or dropped
       packet, beats are discarded until a header.
     - bench run resets, each reset alone in mid-packet and then traffic, the
       next packet framed and the error flag set (passes)
   * - R4
     - 22 x 3 mW of macros on a die of about 200 x 134 um is about 2.5 W/mm2.
       Fed at one point a bump on a 50 um pitch, a known ASAP7 figure (2.7% at
       1.6 W/mm2) scales to 4.2% for the macros alone and 5.4% with the logic,
       over the 3% limit.
     - serious
     - Each bump feeds the M9 strap segment under its 16 um pad. Straps are
       denser over both macro rows, logic power is held under about 25 mW by
       clock gating, and Integration of ufd_engine states the assumed bump
       map.
     - the sign-off drop on the routed layout with those sources: 11.5% and
       19.6% on the first grid, 2.28% and 1.61% after the grid rework
       (run record *Power grid rework*, run record *Sign-off pass of the frozen design*); no grid study was run at
       placement
   * - R5
     - The first synthesis comes in low and the sizing rule picks five or six
       lanes. The four single-port directory banks cap the row rate at four a
       cycle, so each extra lane adds about 4,000 cells for 4 to 12% more
       throughput, which is logic added to reach a size.
     - serious
     - NUM_LANES is 3 or 4, chosen from the model's window cycles and the cell
       count. If the design is then off 50,000 placed cells, the planned size
       is corrected and recorded.
     - the run record *First synthesis and the lane count*: four lanes kept, 2,156 cycles a window at
       four lanes and about 2,325 at three (done)
   * - R6
     - ``link_rst_n`` falls 1 ns after a link edge while ``syn_valid`` and
       ``syn_ready`` are 1. A synchronous reset leaves ``syn_ready`` high until
       the next edge, where a beat is taken by logic already in reset and lost.
       ``clu_valid`` behaves alike on a core reset.
     - moderate
     - The first fix gated both outputs with the asynchronously asserted reset
       under a timing exception. S1 replaces it. The port now closes from its
       own register before the logic behind it is reset, so a transfer before
       the close reaches logic that is still running.
     - bench run resets, with an assertion that no transfer completes while
       the logic behind its port is in reset (passes)
   * - R7
     - W = 32, no side enabled for one type, a lone defect at t = 0. It needs
       radius 64 to reach the future edge and growth stops at 63, so the
       window runs for over 30,000 cycles and the cluster never finishes.
     - moderate
     - After round 63 a cluster still active takes the future-edge code and
       the unfinished flag.
     - bench run sides, all sides disabled for one type and a lone defect at
       t = 0 (passes)
   * - R8
     - A link reset after beats 0 to 3 of round 1000 were XORed into the
       previous-round register. Rows 16 to 31 then hold round 999, round 1001
       gives wrong defects, and half a round stays in the index without a
       flag.
     - moderate
     - A cut packet restores the class tails saved at its header and restarts
       the stream with the error flag. The first complete round after a
       restart only reloads the register.
     - bench run resets, link reset alone in mid-packet, defects after it
       equal to the model's (passes)
   * - R9
     - Defects at (x = 1, y = 5) and (x = 1, y = 7) both reach the west side
       and merge in round 2. The boundary node counted 1 or 2 by lane timing,
       and a carried cluster was counted in two windows.
     - moderate
     - The output pass counts each committed cluster once, by its final
       boundary code.
     - WINDOW_END counts compared with the model's in every bench run, sides
       and workload in particular (passes)
   * - R10
     - A row with three entries. Its third entry waited for the lane's next
       slot of that class (13 cycles), and a second row of that class issued
       meanwhile met it on banks 2k and 2k+1.
     - moderate
     - Each further pair of entries is a continuation query in the lane's next
       slot of that class, and a lane issues no new row of a class while one
       is unfinished. Every query meets the nine-cycle bound from its own
       issue.
     - bench run long_rows, rows of three or more entries, with the lane
       assertion of the bound (passes)
   * - S1
     - A reset pin falls at an arbitrary point of the neighbour's clock. Gated
       by the raw reset, ``syn_ready`` or ``clu_valid`` falls inside the
       neighbour's setup and hold window, and the neighbour can count a
       transfer that the engine drops, or go metastable.
     - serious
     - Reset assertion is synchronized as well as release. ``syn_ready`` and
       ``clu_valid`` are lowered by registers on their own clocks, and the
       logic behind them is reset only after that (a core reset waits until the
       link side shows that ``syn_ready`` is low). No timing exception remains
       on the reset.
     - bench run resets, each reset alone and both at the minimum length, from
       a random start state, in every cycle of a transfer between the clocks,
       with an access in the first cycle after each reset (passes)
   * - S2
     - A restart cuts a window after R < W rounds. Its future edge was taken at
       W - t, so a defect in the last round reached it W - R rounds late. The
       first window after the reload had no past edge, so a defect whose
       partner lay in the lost round stayed active.
     - serious
     - The future edge is R - t, with R the rounds in the window. The first
       window of a stream that began with a reload has a past edge t + 1
       below the defect.
     - bench run sides, a cut window whose defect has its partner in the
       missing round and a reload window with a defect at t = 0, and bench
       run errors (passes)
   * - S3
     - A core reset in mid-stream. The next round, say 1001, was XORed with the
       cleared register, so every check that read 1 in that round became a
       false defect.
     - serious
     - A new stream starts only at round number 0. After a reset, FLUSH or
       CONFIG any other first round is a restart, which reloads the register
       and sets the error flag.
     - bench run resets, core and both resets in mid-stream with the sender
       going on with its stream (passes)
   * - S4
     - A link reset alone while the core reads the FIFO. The write pointer was
       cleared at once while the core side still held the old synchronized
       value, so the core could read a stale beat.
     - serious
     - The core side stops FIFO reads when it sees the link reset and
       acknowledges. The write pointer is cleared only after the acknowledge
       arrives.
     - bench run resets, a link reset alone in every cycle of a beat's
       crossing (passes)
   * - S5
     - A finished cluster B merges into an active cluster A in round g and
       takes radius g. One of its defects is then within 2D <= g + r(E) of a
       finished cluster E. The rule as first written merged them in the next
       round, but the search starts only from active defects, so the engine
       never pairs them and the model would.
     - moderate
     - A pair merges only if at least one of its clusters is active at the
       start of the round, and only active clusters reach boundaries.
     - bench run review (its first window), where a finished cluster of four
       comes within merging distance of a finished pair that must stay apart,
       and the model comparison in every run (passes)
   * - S6
     - An error arrives while window n is being output and window n+1 filled.
       The flag could appear in either WINDOW_END, so no test could check it.
     - moderate
     - Each flag belongs to the window being filled when its event occurs (the
       next window to be sealed), is reported only in that window's
       WINDOW_END, and the window after it starts clear.
     - bench run review (its second part), a round gap right after the round
       that seals window 2 while window 2 still grows, the flag on window 3
       only, and bench run errors (passes)

The routing over the keep-out was also corrected. Only M6 runs east to west
above the blocked layers there, so east-west wires cross on M6 and north-south
wires on M5 and M7.

A third review covered the release 1.1 plan, which adds the error causes to
WINDOW_END as a functional ECO on ``ufd_engine_eco`` (level ``ufd_engine_eco2``).
Its rows are E1 to E5. Their results are those of the release 1.1 runs in the run record
Functional ECO of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - d = 31, W = 32, rounds 0 to 4 in window 0. A SYNDROME header for round
       9 arrives after payload beat 2 of round 5. The plan said it sets bits 2
       and 3 in one record. Framing never judges a cutting header's round
       number, and the abort token seals window 0 before the new packet is
       decoded, so bit 2 can neither be set nor land in window 0.
     - serious
     - A cutting header sets bit 3 only. A cutting header of unknown kind or an
       illegal CONFIG gives bit 3 in the cut window and bit 5 or 4 in the next
       window sealed. Two bits meet in one record after a non-ending event and
       a restart or cut in the same window, or when events come while no
       window is open.
     - bench run causes, 37 sequences with the cause bits of 58 windows also
       checked against values written from these rules, and the record
       stream comparison on every case (passes)
   * - E2
     - The plan kept the changed modules whole beside the released ones. The
       released bench compares WINDOW_END whole, so the changed RTL fails
       case errors (first expected record 800001A014006401) unless the
       expected records change too.
     - serious
     - RTL, model, bench and case changes are one patch in eco/, applied by
       make to a copy under build/eco2/src. Only ``ufd_engine_eco2`` reads
       the copy.
     - ``make eco2-source`` and the sign-off bench of ``ufd_engine_eco2`` on
       the copy, with the released bench unchanged (passes)
   * - E3
     - Putting the cause field inside the packed window_t beside error
       renumbers every field above it. About 200 queue flops keep their names
       but hold other bits, so copying cones by register name wires them
       wrong.
     - moderate
     - Cause registers of their own, window_t unchanged, and a check that
       every released register name exists in the new synthesis before the
       patch.
     - the register-name check of ``make eco2``, seen to fail on a renamed
       register (``make test-eco2-names``), and the equivalence proof of the
       patched netlist against the patched RTL (passes)
   * - E4
     - The cause of a pending token is known when packet_rx takes the beat, at
       the west side, and the token issues later. Clocking those flops from
       window_ctrl's leaves needs a long new branch or places them far from
       their fan-in. cluster_out needs no flop.
     - moderate
     - Each new flop takes the leaf that already clocks its own module's
       registers nearest to it. cluster_out changes only a mux input.
     - the clock measure of ``make eco2-measures`` (no clock-tree cell added
       or moved), and sign-off's frozen clock_tree and clock items (passes)
   * - E5
     - The released flow repairs routed hold to 18 ps on its own extraction
       because sign-off reads about 2 ps less. Repairing the new scan hops to
       15 ps would give about 13 ps at sign-off, under the 15 ps target.
     - minor
     - Touched ends are repaired to the routed aim of 18 ps, and the 15 ps
       target is judged on sign-off's figure.
     - sign-off FF hold of ``ufd_engine_eco2``

A fourth review covered the release 1.2 plan, the derivative ``ufd_engine_dense``
at a die of at most 23,000 um2. Its rows are D1 to D4. Their results are those
of the derivative's runs in the run record Derivative of release 1.2 and of the
release 1.2 run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - At 65% starting utilization (die 181.2 x 120.8 um) the band between the
       two 42 um macro rows is 32.5 um tall. After the keep-out (383 um2 of it)
       and the FIFO column, about 4,890 um2 remain for the lanes,
       ``lane_xbar``, ``window_ctrl`` and ``cluster_out`` (about 4,900 um2
       placed) and part of ``union_find``. ``window_ctrl``'s planned place,
       the band's middle, falls in the keep-out. Counting the keep-out and the
       channels as unusable, the logic outside the channels averages about
       81% of its area, against 56% at the released outline.
     - serious
     - Die target of 23,000 um2 (61.6% starting utilization, band 35.3 um).
       The specification gives an area budget by region with the units in
       each, and no region other than the channels above 70% of its free
       area. The channels are kept for hold buffers. ``window_ctrl`` was to
       move east of the keep-out. Held there, it overflowed the routes over
       the keep-out, so the placer keeps it west, next to the units it feeds.
     - the region check of ``make dense-regions`` on the placement (at most
       62.3%, passes) and of ``make dense-regions-routed`` (at most 64.2%),
       seen to fail on tests/cases/bad_regions.def; the density map and
       global-route congestion of each trial in the run record
   * - D2
     - Abutted engines of 181.2 x 120.8 um shift the chip's 50 um bump grid by
       31.2 um a column and 20.8 um a row. In a 4 x 4 array six engines get
       only three whole VDD pads, about 48 mA a pad instead of 24, and the
       farthest point from a VDD pad grows from about 62 um to 90 to 112 um.
       Sign-off fed at one chosen offset checks a case that most engines
       never see.
     - serious
     - The drop is signed off at the worst offset, which
       ``scripts/bump_worst.py`` finds over a whole period of the grid and
       writes into the level's sign-off configuration, from whole pads only.
       M7 gets four times the released straps in the core and twice over the
       macros. The integration notes ask for the 50 um grid at any offset.
     - sign-off ir of ``ufd_engine_dense`` at the worst offset (27.5, 16.0) um,
       three whole pads of each net: 2.92% on VDD and 2.78% on VSS; the
       offsets and pad counts in the run record; ``make test-bump-worst``
       (the scan fails on a die too small for the grid and on a layout
       without a die area)
   * - D3
     - The plan lets the derivative's floorplan come from settings of the
       same scripts. The released scripts build a 6/6 south row of whole class
       groups. The 7/5 split, the single banks facing the keep-out, the
       stacked FIFOs and the new bump offset need new code in them, which
       would change the scripts whose database starts both ECOs.
     - moderate
     - The derivative has its own macro script and settings, and its own
       sign-off bump map. The released stage scripts got branches that only
       the derivative's settings reach (rows cut around the keep-out, the
       placer's routability aim, the tree's inner slew, a clock port buffer,
       straps kept off the keep-out, a fill swap in the final stage), and
       every released setting keeps its value.
     - ``make released-hashes``: the routed DEFs and netlists of the three
       released levels, built from a clean checkout, hash-equal to those of
       release 1.1 (6d194fe), and their sign-off records within 2% in the
       release run
   * - D4
     - The requirements fix a 1.5:1 outline at 54% starting utilization at RTL
       freeze, and the derivative is planned at about 62%.
     - answered, no change
     - The 54% and the frozen outline belong to the released block and stay
       met by its three levels. The derivative is a later product with its
       own outline target, its die area.
     - the floorplan check at both levels, each against its own settings
       (``make check-floorplan`` at 54.0%, ``make check-floorplan-dense`` at
       61.6% and a die of 22,937.7 um2), and the released outline refused at
       the derivative's goal (``make test-region-density``)

A fifth review covered the release 1.3 plan, the 1 GHz speed grade
``ufd_engine_fast`` as a drop-in for ``ufd_engine_eco2``. Its rows are S1 to
S4. Their results are those of the speed grade's runs in the run record Speed
grade of release 1.3 and of the release 1.3 run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Each SRAM clock pin takes 1.345 pJ an edge, so at 1 GHz the macros'
       power rises from about 118 to 130 mW and the block's from 126 to
       140 mW. With the released grid the drop is about 2.5% on VDD and 1.8%
       on VSS. It still meets 3%, but the chip's share above the bumps shrinks
       while its current rises, so a chip that changes only its clock can
       exceed 3% in sum.
     - serious
     - The block's drop at the released bump map stays at or below
       ``ufd_engine_eco2``'s 2.25% and 1.60%, with four times the released M7
       straps in the core and twice over the macros. M8 and M9 stay. The
       integration notes give the power at 1 GHz, and make no claim that only
       the clock changes.
     - sign-off ir and power of ``ufd_engine_fast``: 2.14% on VDD and 1.54%
       on VSS at 140.3 mW (passes)
   * - S2
     - The abstract shows the block's M5 to M9 metal inside the keep-out
       exactly, and the chip routes the sensor's supply up through its gaps.
       A fresh route puts the signals that cross the keep-out on other M5 to
       M7 tracks, so a via stack in one of ``ufd_engine_eco2``'s gaps shorts
       to a new wire. A check of the opening below M5 alone passes.
     - serious
     - Signals are kept off the keep-out from M5 to M7 from the power stage
       to the final stage, and the M7 straps stop at its edges, so that every
       shape there from M5 up is one of ``ufd_engine_eco2``'s. The drop-in
       check compares those shapes.
     - ``make dropin``: every shape from M5 up over the keep-out lies within
       ``ufd_engine_eco2``'s, and M8 and M9 there are equal (passes); seen to
       fail on tests/cases/dropin (``make test-dropin``)
   * - S3
     - The released constraints bound the raw resets and the crossings at
       1,250 ps. At 1.0 ns the Gray read pointer can change on consecutive
       edges while its bits differ by up to 1.25 ns, so a link edge can
       capture a code two steps ahead and the writer overwrites an unread
       beat. The limits set no maximum delay, so sign-off accepts it, and the
       hand-off SDC and Liberty would come from the 1,250 ps constraints.
     - serious
     - The level has its own constraints with every period-derived bound at
       1.0 ns. A check fails any crossing or reset bound above the level's
       core period. The hand-off SDC and Liberty come from the level's own
       constraints, and the specification's crossing section restates the
       bounds.
     - ``make bound-check`` on all five levels (passes), seen to fail on the
       released bounds under the 1.0 ns limits and on
       tests/cases/bad_bounds.sdc (``make test-bound-check``); the level's
       hand-off SDC
   * - S4
     - Port budgets count from the mean register clock arrival. A chip that
       balanced its tree and fixed hold on ``clu_*`` against
       ``ufd_engine_eco2`` expects its arrival, 244.5 ps at SS. A new tree
       with a port buffer moves it by tens of ps: earlier, and ``clu_data``
       changes sooner than the chip's hold fixes assume; later, and the chip
       loses that much of its 500 ps.
     - moderate
     - The clock stage builds the tree at each of two inner slews, keeps the
       earlier, and tries buffers behind the port buffer against the aim of
       244.5 ps at SS. The mean register arrival of each clock at SS, TT and
       FF must be within 10 ps of ``ufd_engine_eco2``'s.
     - the arrivals of ``make dropin`` in the release run of 78d317e:
       ``core_clk`` -4.3, -4.1 and -3.6 ps at SS, TT and FF, ``link_clk``
       within 0.1 ps (passes)

A sixth review covered the release 1.4 plan, the power recovery
``ufd_engine_lp``, which gates the SRAM clocks and the register files' read
clocks of the speed grade. Its rows are P1 to P4. Their results are those of
the release 1.4 run of d3e3bac and of CI on that commit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Enables by phase, such as a flag for appends or searches and the busy
       flag of ``union_find``. Every index and directory request passes
       ``bank_ce`` one cycle after the crossbar, so the flag falls one cycle
       before the last append of a round and the last directory write of a
       seal reach the bank. ``union_find`` leaves ``init_held`` out of its
       busy flag, and the builder's index reads, the sweep's snapshot writes
       and the output pass's reads and consumed writes fall outside "appends
       or searches". Each of these accesses meets a gated edge.
     - serious
     - Each enable is formed from the same registers that form ce at the pin
       (``bank_ce``, or ``init_held``, the writer's slots and the engine
       requests for a root-table bank, or ``beat_valid`` and the pointers for
       a FIFO read clock), so it is high in every cycle whose closing edge
       samples ce high. Every enable register resets with its requester, and
       ``scan_en`` opens every gate.
     - ``make gating-proof``, a proof for each bank group that no bank is
       accessed at a gated rising edge, seen to fail on an enable taken one
       cycle ahead (``make test-gating-proof``): 4 of 4 groups hold by
       k-induction; the record streams of every case compared with
       ``ufd_engine_eco2``'s (``make lp-compare``): 14 of 14 runs equal,
       11,775 records (passes)
   * - P2
     - The wrapper's gate is an ICGx1 and a macro clock pin is 25 fF, so at
       SS the gate alone gives about 167 ps and a 329 ps transition, against
       the 60 ps slew limit and more than the SRAM read class's +84 ps. The
       clock stage hangs each macro clock pin on a BUFx16f beside the nearest
       leaf of the pin's net, and behind a gate that net has no leaf, so the
       stage stops.
     - serious
     - Each gate hangs on the tree net that fed its macro, tapped as many
       levels up as brings the macro pin's arrival at SS closest to that
       leaf's registers, and drives the macro's own BUFx16f beside the pin.
       Every macro pin and register pin stays within 60 ps of slew at SS, TT
       and FF in both modes.
     - the clock report (the macro pins' arrival, and every tree pin within
       60 ps); the SRAM read class of the first placement after the tree
       (``make lp-paths``): macro pins 243.5 to 277.9 ps at SS against the
       registers' mean of 264.5 ps, worst tree pin 54.1 ps at SS; SRAM read
       class +91.8 ps after the tree (passes)
   * - P3
     - Sign-off's drop follows the power over the whole workload run. With
       the macro clocks gated, the current gathers in the busy interval of
       about 2,150 ns a window, which is direct current for the grid, and the
       16 engines of the chip seal together on one round clock. A drop taken
       from the workload's average hides the drop while the engines are busy.
     - serious
     - The drop over the busy interval, from the seal to its WINDOW_END, is
       judged by a second sign-off configuration of the level against
       ``ufd_engine_eco2``'s 2.25% on VDD and 1.60% on VSS. The grid starts
       from ``ufd_engine_eco2``'s, and straps below M8 are added only if that
       drop needs them.
     - the busy-interval sign-off configuration (``make lp-busy``): 1.65%
       on VDD and 1.14% on VSS at 92.2 mW, with the released grid (passes)
   * - P4
     - A gate on the FIFO write clocks. The link side has no register that
       predicts ``syn_valid``, so an enable from the FIFO's occupancy drops
       each packet's header beat. The only register that covers every write
       is ``syn_ready``, high whenever the FIFO is not full, so the gate saves
       almost nothing, while its delay of about 65 ps moves the link
       registers' arrival out of the 10 ps drop-in window.
     - moderate
     - The write clocks stay ungated and run in every link cycle.
     - the link clock arrival of the drop-in check (``make dropin-lp``):
       +0.2 ps at SS, TT and FF (passes)

A seventh review covered the release 1.5 plan, the spare-cell fabric
``ufd_engine_spare`` and the metal-only ECO ``ufd_engine_metal`` on it. Its
rows are M1 to M3. Their results are those of the release 1.5 run of 31a070e
recorded in the run record *Release 1.5*, and of CI on 08edd1a.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Idle beats dropped at ``take_beat``, after the FIFO, are stored first.
       A legal CONFIG waits in the extractor until the window queue is empty
       (up to two windows, about 4.3 us in the workload) with ``rx_ready``
       low, and idle beats at 312.5 MHz fill the 64 entries in 205 ns, so
       ``syn_ready`` stays low for the rest of the wait, where the FIFO now
       absorbs seven rounds. A full queue and an append stall do the same. The
       gated FIFO read clock then runs in 60 to 100% of the cycles instead of
       1.8%, and the decode sits on the register file's unregistered read
       data at 1.0 ns.
     - serious
     - Idle beats are dropped at the FIFO's write port in the link domain: the
       write enable and the write pointer's step leave them out, and
       ``syn_ready`` is unchanged. The ECO taps ``syn_data[127:124]`` at the
       register file's write data pins, where the data bits already meet
       hold.
     - ``make metal-idle``, the idle cases against their twins without idles,
       with ``syn_ready`` compared at the CONFIG and the stall;
       ``make test-metal-idle``, the same cases failing on the RTL of release
       1.4; the changed paths' setup and hold in the ECO's run record and in
       sign-off: 5 of 5 idle cases equal to their twins, ``syn_ready``
       included; every case fails on release 1.4 after its first idle beat;
       the new path at +691.4 ps of setup at SS and at least +52.9 ps of
       hold at FF (passes)
   * - M2
     - The fabric is placed before global placement, but the scan stitch
       sorts flops by the clock port that they trace back to and stops on a
       spare flop with no clock. A spare taken onto the clock net of its
       nearest register lands behind one of the RTL's clock gates (the
       history gate's 1,119 flops, the lanes' queue gates, ``union_find``'s
       gates) or on ``link_clk``, where it captures only while that unit is
       enabled. A distance check passes it, and the frozen clock tree forbids
       moving it later.
     - serious
     - Every spare flop's clock pin joins the ungated ``core_clk`` port net in
       the fabric stage, ahead of the stitch and the tree. The fabric check
       also fails when a spare's clock, traced through buffers, is not the
       ``core_clk`` port.
     - ``make fabric-check``, and ``make test-fabric-check`` with a spare flop
       moved behind a clock gate; the scan shift through every chain with the
       spares in it (``make scan-shift``): 54 of 54 spare flops on
       ``core_clk`` through 8 or 9 buffers, the moved flop fails alone, and
       8 of 8 chains shift with no mismatch (passes)
   * - M3
     - CI takes about 26 minutes alone against an aim of 20, and the release
       adds a third RTL set (bench, coverage, mutants), the fabric's placement
       with its early sign-off and a 1 GHz synthesis of the patched RTL: about
       35 minutes.
     - moderate
     - ``ufd_engine_spare`` reuses ``ufd_engine_lp``'s synthesis, and only
       ``ufd_engine_metal`` adds one. The function checks of the three RTL
       sets run side by side. CI's time on a clean clone, alone, is recorded
       before the release.
     - CI's recorded time: 1,579 s (26.3 min) alone on a clean clone of
       08edd1a, within the plan's 30 minutes and over the aim of 20 (open)

An eighth review covered the release 1.6 plan, the bench's strength across
mutant draws. Its rows are V1 to V5. Their results are those of the release
1.6 run of f608501 recorded in the run records *Release 1.6* and
*Mutant draws of release 1.6*, and of CI on f608501.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - A coverage bar of 99.6% of lines and 99.0% of branches reads rounded
       figures: the released RTL covers 1,620 of 1,627 lines (99.57%) and
       661 of 668 branches (98.95%), so every set misses it unless one more
       line and branch are reached, and a new exclusion would be the easy way
       out.
     - serious
     - No set loses a line or branch that it covered at release 1.5, counted;
       no exclusion is added.
     - ``make coverage-compare`` against runs/release_1_5_coverage.txt in
       ``make signoff``, and ``make test-coverage-compare`` with a report one
       line and one branch short: 8 of 8 levels hold release 1.5's counts with no branch lost, the released RTL at 1,620 of 1,627 lines and 663 of 668 branches, two branches more than at release 1.5 (the scan-mode path of the link reset and the lane's slot wrap); the bad report fails on its lost line and branch (passes)
   * - V2
     - Exact port timing for the cycles-only survivors would need a cycle
       table measured on the RTL for each set and seed, which checks the RTL
       against itself, since the interface states only bounds.
     - serious
     - Cycles-only survivors are answered by bounds derived from stated
       latencies and rates, as the latency case does, and the rest are
       listed with their measured difference.
     - the survivor table (Verification of ufd_engine, section Release 1.6):
       S11 is caught by the lane bound across the class-3 wrap; 17 places are
       listed as cycles only with their measured differences; no cycle count
       measured on the RTL is in the bench or the documents (passes)
   * - V3
     - At a true rate of 90% a draw of 30 leaves five or more survivors with
       probability 0.18, and a set's seven draws all pass with probability
       0.26. One seed draws nearly the same mutants in all four sets, so the
       28 draws are about seven samples.
     - moderate
     - Aim at 96% pooled per set, give each set's worst draw and pooled rate
       over the seven fixed draws, and claim no rate at any other draw.
     - the draw table (run record *Mutant draws of release 1.6*): each set's
       worst draw is seed 5, at 25, 25, 26 and 26 of 30, and the pooled
       rates over all modules are 94.3%, 94.3%, 94.8% and 94.8%, under the
       aim of 96%; seed 5 of the released and error-cause sets stays under
       the bar after three attempts (open)
   * - V4
     - Each mutant repeats the twelve runs, the mutants item already ends
       1,072 to 1,826 s into a sign-off, and CI takes 26.3 of about 30
       minutes with three function sets side by side. CI runs no gated set.
     - moderate
     - The runs' time is set from a CI run with the new bench, CI keeps its
       three sets, and the gated set's default draw runs in its sign-off in
       ``make signoff``.
     - CI's recorded time and the bench's run time: 1,636 s (27.3 min) alone
       on a clean clone of f608501, within the plan's 30 minutes and over
       the aim of 20; the twelve runs took 7.3, 7.2 and 9.2 s in CI's three
       function checks (5.8 s at release 1.5), under the budget of 30 s;
       the gated set's default draw ran in the sign-off of ``ufd_engine_lp``
       (passes)
   * - V5
     - The lock held the bench, twelve cases and the error-cause patch, not
       design.json, the gated patch or the idle-beat patch; only the released
       .exp files had to stay equal, so a changed READY pattern in a .stim
       would weaken a run with its records unchanged.
     - moderate
     - The released cases' .stim files stay byte-equal too; after the release
       the bench, every case, design.json and the three patches are locked.
     - ``signoff run --only lock`` in every function check and sign-off run:
       the twelve released cases' .stim and .exp files byte-equal to the
       lock (passes); the lock after landing is outside the repository
