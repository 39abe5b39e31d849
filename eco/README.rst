ECOs of ufd_engine
==================

Three ECOs are taken on a routed database, each as a level of its own with its
own sign-off configuration. The released RTL, testbench and cases stay as they
are, so ``make`` rebuilds every level from the same checkout.

.. list-table::
   :header-rows: 1

   * - level
     - change
     - starts from
     - script
     - patch
   * - ``ufd_engine_eco``
     - kit update: banned cells replaced, M1 to M5 capacitance up 10%
     - ``ufd_engine`` (build/final)
     - flow/eco_kit_update.tcl, ``make eco``
     - none
   * - ``ufd_engine_eco2``
     - release 1.1: error causes in WINDOW_END bits 5:2
     - ``ufd_engine_eco`` (build/eco)
     - flow/eco2_patch.tcl, ``make eco2``
     - ufd_engine_eco2.patch
   * - ``ufd_engine_metal``
     - release 1.5: idle beats dropped at the FIFO's write port, by metal
       alone
     - ``ufd_engine_spare`` (build/spare/final)
     - flow/eco_metal.tcl, ``make metal``
     - ufd_engine_metal.patch

Kit update
----------

The kit update bans cells and raises the M1 to M5 capacitance. It changes no
function, so the ECO needs no RTL or test patch. The frozen RTL, testbench and
cases serve both levels. The update's views come from ``make kit-update``.

Error causes
------------

ufd_engine_eco2.patch holds every change of release 1.1 to the RTL, the
reference model, the testbench, the unit benches and the cases, as one unified
diff. ``make eco2-source`` copies rtl/, model/, tb/, tests/ and design.json to
build/eco2/src and applies the patch there. It stops on any hunk that fails or
needs fuzz. Only ``ufd_engine_eco2`` reads the copy. The patched design.json
names its files under build/eco2/src, since the sign-off command reads them
from the project's root, and the patched testbench reads its cases from
build/eco2/src/tests/cases.

.. list-table::
   :header-rows: 1

   * - part
     - change
     - lines added, removed
   * - RTL
     - packet_rx, defect_extract, window_ctrl, cluster_out, ufd_core,
       ufd_engine, ufd_pkg
     - 79, 4
   * - model
     - four cause bits in place of the error flag, with unit tests
     - 209, 19
   * - testbench
     - causes printed in WINDOW_END, ``+records`` for the stream comparison,
       cases read from the copy
     - 32, 5
   * - unit benches
     - the new pins of packet_rx and defect_extract driven and checked
     - 92, 35
   * - case generator
     - case causes, the errors case followed by 37 sequences of causes
     - 309, 2
   * - cases (generated)
     - causes.stim and causes.exp, new, and the WINDOW_END records with an
       error in errors, resets, review and sides
     - 3,236, 35
   * - design.json
     - paths into the copy, and run causes in place of run errors
     - 30, 30

When the patch must change, edit the copy's files in a scratch clone with the
patch applied and write the patch again with ``git diff`` against the released
files. Regenerate the cases in the copy with ``python3
tests/cases/gen_cases.py`` there, so that their expected records come from the
patched model.

The ECO stage (``make eco2``) synthesizes the copy's RTL with the released
synthesis script, checks that every register of the released netlist keeps its
name, copies the changed logic into the database of ``ufd_engine_eco``, proves
the result equal to the patched RTL, and places and routes only the new cells
and the nets they touch. The method and its results are in Specification of
ufd_engine, section Functional ECO.

Gated macro clocks
------------------

``ufd_engine_lp`` is not an ECO but a level laid out afresh, and its RTL is
release 1.1's with the macro clocks gated. ufd_engine_lp.patch applies to the
patched copy of release 1.1: ``make lp-source`` copies build/eco2/src to
build/lp/src and applies it there, with the same rule on failed hunks and fuzz.
The released RTL and release 1.1's copy stay as they are.

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - sram_256x32, sram_256x34
     - a ``clock_gate`` in front of the macro clock, with ``clk_enable`` and
       ``test_enable`` ports
   * - regfile_64x64
     - a ``clock_gate`` in front of the read clock; the write clock runs
   * - spatial_index, row_directory
     - each bank's registered request as its enable, and an assertion
   * - uf_bank, union_find
     - the bank's requests as its enable, ``scan_en`` to the bank, and an
       assertion
   * - link_fifo, ufd_engine
     - the read clock's enable, ``scan_en`` to the FIFO, and an assertion
   * - design.json
     - RTL paths into build/lp/src

The testbench, the model and the cases are release 1.1's, unchanged. The enable
rules are in Specification of ufd_engine, section Power recovery of release
1.4.

Idle beats
----------

``ufd_engine_metal`` drops a link beat of kind ``4'hF`` at the FIFO's write
port, and is taken into the routed database of ``ufd_engine_spare`` as a
metal-only ECO (flow/eco_metal.tcl, ``make metal``). ufd_engine_metal.patch
applies to release 1.4's copy: ``make metal-source`` copies build/lp/src to
build/metal/src and applies it there, with the same rule on failed hunks and
fuzz.

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - link_fifo
     - the write enable, and so the write pointer's step, leave out a beat
       whose bits 127:124 are ``4'hF``
   * - model
     - an idle beat is dropped ahead of the receiver, with four unit tests;
       the test that sent ``4'hF`` as an unknown kind sends ``4'hE``
   * - testbench
     - a fill step that offers an idle beat in every link cycle of a gap,
       ``+link_trace`` to print ``syn_ready`` and each idle beat taken by link
       cycle, and cases read from the copy
   * - unit benches
     - the link FIFO and front benches send idle beats, and connect
       ``scan_en``, which release 1.4's FIFO added
   * - case generator and cases
     - five idle cases with twins without idles (idle_between, idle_inside,
       idle_stray, idle_config, idle_stall) and causes_idle, the causes case
       followed by the idle cases; errors and causes send ``4'hB`` and ``4'hE``
       where they sent ``4'hF``, with their expected records unchanged
   * - design.json
     - paths into build/metal/src, and run causes_idle in place of run causes,
       since sign-off takes at most 12 runs

The errors and causes cases of earlier releases sent ``4'hF`` as an unknown
kind, which is the idle kind at this level. With the original stimulus the
level differs from ``ufd_engine_lp`` at one record of causes (record 1,437),
where the ``4'hF`` after the sequence of both resets no longer sets the error
flag and cause bit 5. The copy's cases therefore use ``4'hB`` and ``4'hE``.


Bench changes of release 1.6
----------------------------

Release 1.6 changes the released bench, model, case generator and run list,
and the three patches carry those changes into their copies. Their RTL hunks
are byte-equal to release 1.5's, so every copy's RTL, and every level's
netlist and routed views, stay as they were. The copies' benches take the
SCAN_MODE step (op 9; the idle-beat bench keeps op 8 for its fill step) and
the rule for drained segments, their generators write the six extended cases
from their own models, and their run lists take the extended runs, with run
causes (and causes_idle) in place of run errors as before. The expected
records of resets_scan and review_roots differ from the released ones in the
cause bits alone, as those of resets and review do.

The patches were written again from copies merged three ways: each file that a
patch changes was merged from the release 1.5 copy, the release 1.5 parent
and the new parent, and the new cases were written by the copy's generator.
