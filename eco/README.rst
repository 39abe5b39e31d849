ECOs of ufd_engine
==================

Two ECOs are taken on the routed database, each as a level of its own with its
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
