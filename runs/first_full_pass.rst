First full sign-off run
=======================

The RTL of commit 2a1720c, with the flow's stages from the clock tree to the GDS added, was built from
synthesis to the merged GDS with ``make gds`` and then judged with
``signoff run signoff/ufd_engine.toml -j 4 --out build/signoff/ufd_engine`` (signoff 1.6d, 29 min 45 s
wall time). The build had 42,345 synthesized cells, 50,014 placed cells without fill and
taps, 7,086 um2 of cell area and 60.4% utilization. The report's lines are kept in
``first_full_pass.txt`` beside this note.

The verdict was SIGNOFF FAIL: 27 checks passed, ``ir`` and ``record`` failed, and ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

Main figures
------------

All figures are from the sign-off run above unless the row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +208 ps
   * - setup slack, shift, SS
     - +1,080 ps
   * - hold slack, func and shift, FF
     - +7.1 ps (a fakeram write-data input)
   * - clock latency, core_clk, SS
     - 223 ps
   * - clock skew
     - 22 ps
   * - port register skew
     - 8.8 ps (limit 62.5 ps on core_clk)
   * - clock pin slew, TT
     - 26 ps (limit 60 ps)
   * - router violations (sign-off's own check)
     - 0
   * - DRC markers beyond the stock rules
     - 0 (55,071 in stock rules, 56 of 280 windows)
   * - static drop, VDD and VSS
     - 11.5% and 19.6% (limit 3%)
   * - power
     - 126 mW, of which 118 mW in the macros

Failing checks
--------------

``ir`` failed on both nets::

   fail drop/VDD: 11.529 % (at most 3), 80.7 mV at u_core.u_row_directory.g_bank[3].u_ram.u_macro (176.008, 23.328)
   fail drop/VSS: 19.593 % (at most 3), 137 mV at u_core.u_row_directory.g_bank[0].u_ram.u_macro (42.196, 22.944)

The worst points are inside the south row of SRAMs. The current table shows each macro's whole
current (7.5 mA) leaving its macro grid through one M5 strap and one M6 strap at the macro's top edge,
for example at x 38.2 um between y 43.7 and 45.9 um above row_directory bank 0. No M7 strap runs over a
macro, because the core grid stops at the macro grid's halo, so the M8 and M9 mesh above a macro does
not reach it. The macros also draw 118 mW, well above the 3 mW each that the grid was planned for,
since their Liberty power comes on top of the figure in the limits.

A power grid with the core's M7 straps added to the macro grid and connected up to M8 was tried in a
scratch build of the same netlist (``--only ir,routing``). The drop fell to 4.4% on VDD and 3.2% on
VSS, still over the limit, now at spatial_index bank 7 and at the first FIFO register file. This
change belongs to the power grid stage and was not made in the flow.

``record`` failed because ``runs/signoff.csv`` has no row yet. The row should be written with
``--record`` on the first run that passes ``ir``, since the drop figures will move.

Fixed before and after this run
-------------------------------

- A partial run (``--only slack,electrical,clocks``) on the first routed layout failed ``electrical``
  with ``4 ports meet logic with no buffer or pad between: core_rst_n, link_rst_n, scan_out[1],
  syn_valid``. The repair stage after the tree now puts a buffer on every port and holds the port
  nets, since the setup repair had taken out or rebuilt some of the buffers that placement left on
  ports. The full run passed ``electrical`` with 13 of 13 items.
- Hold was thinnest at the fakeram inputs in every run. The macros' clock nets are hung on the tree
  after it is built and come out slower in extraction than in the estimates, by 5 to 8 ps. On the
  next netlist the margin fell to +1.0 ps. Each macro now gets a BUFx16f placed beside the nearest leaf
  buffer, and the repairs keep 8 ps more hold margin at the macros' clock pins than elsewhere. The
  committed constraints are unchanged.
- Global routing had 4 gcell edges over the adjusted capacity, each by one track and none short of
  physical tracks, at the pin edges of the union-find SRAMs. There, the write-data logic of one bank is
  placed in the next channel and its nets cross two macros on M6, the only free horizontal layer over
  the SRAMs. After the changes above the latest layout has none.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - port buffers (partial runs, first routed layout, then this run)
     - 4 ports bare
     - none bare
   * - hold slack, FF (partial runs on the next netlist)
     - +1.0 ps
     - +11.7 ps
   * - setup slack, SS (same runs)
     - +186 ps
     - +199 ps
   * - global route edges over capacity (flow's report)
     - 4
     - 0

Not checked or left open
------------------------

- The router's own final check lists markers that sign-off's routing check does not count: M4 spacing
  between the obstructions of macros placed back to back 0.03 to 0.06 um apart, and, on the first
  layout only, V6 cut spacing where a core M6 strap ends under a core M7 strap beside a macro grid and
  three via arrays overlap. Both come from the macro and power grid stages.
- The DRC deck ran on 56 of the die's 280 windows, as sign-off chooses.
- Shift mode is timed only by sign-off. The flow's own reports cover the functional mode.
- The fakeram timing views are typical only, so every figure on a path through an SRAM is an estimate.
