Functional ECO of release 1.1
=============================

Release 1.1 adds the causes of the error flag to WINDOW_END bits 5:2 as a
functional ECO on the routed database of ``ufd_engine_eco``, in the level
``ufd_engine_eco2``. ``make eco2`` ran on the working tree of b20cf17 (patch
eco/ufd_engine_eco2.patch, 5 threads) and took 1 min 44 s from the patched copy
to both proofs. ``signoff run signoff/ufd_engine_eco2.toml -j 6`` judged the
result on the same tree (signoff 1.6d, 20 min). Every check passed but
``record``, since runs/signoff.csv had no row for ``ufd_engine_eco2`` yet (29
passed, 4 not applicable). The ECO's measures, the own checks on its database
and the stream comparison passed. The release run signs the three levels off
with ``--record`` from one ``make signoff`` on a clean checkout.

The patch
---------

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - RTL
     - 79 lines added and 4 changed in 7 files (packet_rx, defect_extract,
       window_ctrl, cluster_out, ufd_core, ufd_engine, ufd_pkg)
   * - new registers
     - 18: ``fill_cause[3:0]`` and ``queue_cause[1:0][3:0]`` in window_ctrl,
       ``pending_config``, ``pending_cut`` and ``tok_cause[3:0]`` in
       defect_extract
   * - synthesis of the patched RTL
     - 41,630 cells (released 41,398), the same script, constraints and 5
       threads
   * - register names
     - 10,532 registers and clock gates of the released netlist all present
       by name and kind, 18 new

Synthesis redraws the gates of the whole design after any edit. A first plan
that compared the cones by structure marked 8,020 of 22,351 register, macro
and port inputs as changed, growth lanes included, although their RTL was
untouched. The plan therefore compares functions. Over 4,096 random values
at the register outputs, ports and macro pins, 8 inputs differ, the D pins of
``clu_data[5:2]`` and ``skid_data[5:2]`` in cluster_out. 232 inputs with
nearly constant values were compared exactly. Of 46 candidate reuses of a
base net, the proof refused 13 that the random values alone had accepted, and
33 were kept.

.. list-table::
   :header-rows: 1

   * - change (build/eco2/changes.txt)
     - logic cells
     - fill and decap
   * - added by the plan
     - 87 (18 scan flops, 69 gates)
     - none
   * - added by the repair
     - 11 (4 slew buffers, 7 hold buffers)
     - none
   * - added when filling again
     - none
     - 172
   * - removed
     - 25 (the old gates of the record bits, swept)
     - 148
   * - resized
     - 2 (by the slew repair)
     - none
   * - moved
     - 0
     - 0

The 18 flops went onto core chain 6 (1,489 to 1,507 flops) ahead of their
nearest flop. Each takes a ``core_clk`` leaf net that already clocks its own
module's registers, at 0.9 to 5.2 um from the leaf buffer (leaves 37, 38, 39,
45, 47, 50 and 108). 193 nets were routed again: 180 touched by the patch and
the rest by the repair. The router ended with 0 violations. Sign-off counts
253 nets whose wiring differs from the start's, since the router also moved
some wires of untouched neighbours.

Timing in the flow
------------------

Right after the patch, with the new wires extracted, the worst setup at SS
was -236.0 ps and hold 0.6 ps, with 23 slew, capacitance and fanout misses on
the new nets. The new gates come from synthesis at its smallest drives, and
two of their nets had grown long. One round of electrical repair (5 resized,
4 buffers) cleared every miss and the setup with it, and the hold repair to
18 ps added 7 buffers. The flow's own figures, from the kit update's
extraction rules (build/eco2/summary.txt), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - SS
     - +172.2
     - +111.3
     - +48.1
     - +48.0
   * - TT
     - +410.2
     - +388.0
     - +29.9
     - +29.6
   * - FF
     - +488.3
     - +473.1
     - +18.2
     - +18.2

``link_clk`` is unchanged at every corner. Shift mode holds +48.0, +29.6
and +18.2 ps at SS, TT and FF.

The new worst setup path at SS runs from ``u_core.u_window_ctrl.phase[0]``
through the WINDOW_END select of cluster_out into
``u_core.u_cluster_out.skid_data[3]``. The copied gates are small
(NAND3xp33 at 138 ps, OAI22xp33 at 170 ps), and the path meets timing with
margin, so the repair, which only mends misses, left them. Upsizing that
select would win back most of the 55 ps against ``ufd_engine_eco``. Not done.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ufd_engine_eco``, release 1.0
     - ``ufd_engine_eco2``
   * - setup, func, SS
     - +190.0 ps
     - +135.4 ps, phase[0] to skid_data[3]
   * - hold, func, FF
     - +16.9 ps
     - +16.7 ps, a scan hop into ``result_size[0]`` of find_pass
   * - hold, func, SS / TT
     - +44.3 / not listed
     - +44.3 / +29.4 ps
   * - setup, shift, SS
     - +1,065 ps
     - +1,065 ps
   * - IR drop, VDD / VSS
     - 2.25% / 1.60%
     - 2.25% / 1.60%
   * - power, workload, TT
     - 126.2 mW
     - 126.2 mW
   * - cells, synthesized
     - 41,398
     - 41,630
   * - frozen
     - logic and clock tree kept
     - ports, pins, pin order, outline, placement and clock tree kept, with
       the 18 flops and 25 swept gates excepted
   * - coverage, lines / branches
     - 99.6% / 99.0%
     - 99.58% / 98.97%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 17 of 20

The FF hold target of 15 ps holds at sign-off. Its worst path is one of the
released scan hops and not a new one. Lines from the run::

    PASS  frozen       7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  gatesim      24 of 24 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1165 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ufd_engine_eco2: run once with --record, and commit it

Measures and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - no start cell or macro moved
     - pass: 49,163 logic, 69,070 fill, 5,740 tap cells and 22 macros in place
   * - cells changed, logic
     - pass: 125 of 49,188 (0.25%, under 1%)
   * - cells changed, with fill
     - pass: 445 of 124,146 (0.36%, under 6%)
   * - banned instances
     - pass: 0
   * - clock tree
     - pass: 821 tree cells in both, 18 new sinks, none gone
   * - equivalence
     - patched RTL against its synthesis, and that against the ECO's netlist
       register by register: both proved
   * - scan shift
     - pass: all 8 chains, chain 6 at 1,507 flops
   * - four-state run, kit readiness, keep-out and pins, clock report
     - pass
   * - stream comparison
     - pass: 14 of 14 runs equal but for WINDOW_END bits 5:2, 11,775
       records

Failed on the way
-----------------

- The structural comparison of cones, described above, would have rewired a
  third of the design. It was replaced by the comparison of functions before
  any layout was made.
- The first ``--only frozen`` run failed placement and clock_tree. The except
  list named the defect_extract flops under ``u_core``, where they are not,
  and did not name the 25 swept gates. The list now names the flops by their
  real hierarchy and the gates one by one.

Not checked
-----------

- The comparison by random values is not a proof for inputs that it finds
  equal. The equivalence proof of the whole patched netlist against the
  patched RTL covers them.
- The SRAM views are typical only, so SRAM paths, macro power and the drop
  remain estimates, as at the released levels.
