Metal-only ECO of release 1.5
=============================

``ufd_engine_metal`` takes the idle beat (eco/ufd_engine_metal.patch) into the
routed database of ``ufd_engine_spare`` with spare cells and wiring alone.
The stage is flow/eco_metal.tcl (``make metal``). It took 20 s on 5 threads.
The figures are those of the release run of 31a070e (run record *Release
1.5*), whose ECO database has the same DEF and netlist hashes as the first
run of the stage on 08edd1a.

The change
----------

The patched RTL changes one line of ``link_fifo``:

``write_enable = syn_valid & syn_ready & ~(&syn_data[127:124])``

``write_enable`` is the FIFO's only use of ``syn_valid``. In the netlist the
port's input buffer drives one pin, the B input of the NAND2 that forms the
write enable with ``syn_ready``. The stage finds that pin by query from the
port, and ANDs it with the idle beat's complement:

- two NAND2 give ``~(d127 & d126)`` and ``~(d125 & d124)``;
- the OAI21 gives ``~((a | b) & valid)``, that is ``~(valid & ~idle)``;
- the inverter drives the pin that read ``valid`` before.

The kind bits are tapped at the upper register file's write data pins
(``wdata_in[63:60]``). The stage traces each pin back to its port through
buffers alone, so that the tap keeps its polarity, and fails otherwise. There
the data bits have passed the two hold buffers that the base inserted for the
write pins, so the new path to the write enable is no faster than the data
that it gates.

.. list-table:: Spares taken (build/metal/final/changes.txt)
   :header-rows: 1

   * - spare
     - master
     - place (um)
   * - ``spare_3_nand_0``
     - NAND2x1_ASAP7_75t_R
     - (12.258, 76.950)
   * - ``spare_3_nand_1``
     - NAND2x1_ASAP7_75t_R
     - (12.204, 76.680)
   * - ``spare_3_oai``
     - OAI21x1_ASAP7_75t_R
     - (12.258, 76.410)
   * - ``spare_3_inv_1``
     - INVx3_ASAP7_75t_R
     - (11.934, 77.220)

Each is the nearest free spare of its master to the centre of the pins that
the change joins. All four lie in group 3, beside the register files on the
west edge. Their inputs leave the group's tie net, whose wire is routed again.
No cell was added, removed, resized, moved or left unconnected, fill and taps
included.

The stage routes only the ten nets whose pins changed: the four new nets
(``metal_idle_high_n``, ``metal_idle_low_n``, ``metal_write_valid_n``,
``metal_write_valid``), the four tapped data nets, the valid net behind the
port buffer and the tie net of group 3. Their wires are removed in an
incremental global route, and the detailed router routes them with every
other wire in place. It ended with no marker.

Frozen
------

Sign-off's ``[frozen]`` check against ``ufd_engine_spare``'s routed DEF keeps
the base layers, the placement, the clock tree, the pins, the pin order, the
ports and the outline. Every item passed with 0 changes, and its figures are
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0
and ``nets_rerouted`` 10. ``equiv`` proves the final netlist equal to the
resynthesized patched RTL, register by register, and ``rtl`` to the patched
RTL.

Timing of the changed paths
---------------------------

.. list-table:: build/metal/final/changed_paths.txt (flow's extraction)
   :header-rows: 1

   * - through
     - setup at SS
     - hold at FF
     - endpoint
   * - ``spare_3_nand_0``, ``spare_3_nand_1`` (the kind bits)
     - +691.4 ps, +692.7 ps
     - +147.9 ps, +145.5 ps
     - ``syn_ready``; the write enable pin
   * - ``spare_3_oai``, ``spare_3_inv_1`` (``syn_valid``)
     - +691.4 ps
     - +52.9 ps
     - ``syn_ready``; ``wen_in`` of the lower register file

The worst ``link_clk`` setup slack falls from +1,045.0 to +691.4 ps at SS,
since the idle decode now starts from the data bits after their hold buffers,
1.4 ns after the link edge. Hold at FF through the new cells is at least
52.9 ps. The ``core_clk`` paths are those of the base.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``ufd_engine_spare``
     - ``ufd_engine_metal``
   * - setup at SS
     - +83.1 ps
     - +83.1 ps
   * - hold at FF
     - +15.48 ps
     - +15.49 ps
   * - power over the workload
     - 81.49 mW
     - 81.49 mW
   * - drop at the released bump map, over the workload
     - 1.54% VDD, 1.06% VSS
     - 1.54% VDD, 1.06% VSS
   * - drop over the busy interval (window 0, 91.8 mW)
     - 1.74% VDD, 1.16% VSS
     - 1.74% VDD, 1.16% VSS
   * - DRC stock-class markers
     - 73,334
     - 73,336

What failed or was not run
--------------------------

- The first run stopped at the register file's name, which the database holds
  with escaped brackets, and the second at a don't-touch spare whose pins the
  stage disconnected before it cleared the mark. Both were mended in the
  stage.
- The reach of the fabric after the ECO is not held to the limits: group 3
  has lost two NAND2, its OAI21 and an inverter.
- The change needed no attempt beyond the first. Its new path meets setup and
  hold with the fabric's RVT cells.
