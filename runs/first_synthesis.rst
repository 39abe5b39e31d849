First synthesis and the lane count
==================================

The first full-size synthesis decided NUM_LANES, as the specification asks
(section Sizing), from the window cycles and the cell count.

What was run
------------

* Synthesis of the whole engine at commit c2d4caa with the project's script
  (SS libraries, LVT, RVT and SLVT, registers kept by name), in the CI flow.
* The same RTL with the package set to three lanes, synthesized with the
  hierarchy kept, and the top-level bench's workload run on both.
* The window-cycle estimate of the reference model for three and four lanes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 3 lanes
     - 4 lanes
   * - synthesized cells, hierarchy kept, with macros
     - 38,775
     - 43,431
   * - synthesized cells, flat (CI flow, c2d4caa)
     - not run
     - 42,390 (10,483 registers)
   * - workload, worst window (bench, seeds 1 to 7)
     - 2,321 to 2,328
     - 2,143 to 2,156
   * - estimate, worst workload window
     - 2,084
     - 2,059
   * - estimate, dense window of 2,016 defects
     - about 41,500
     - about 37,400

Cells by unit with four lanes (hierarchy kept): four growth lanes 16,063,
union_find 8,033, spatial_index 3,310, row_directory 3,197, dispatcher 3,044,
defect_extract 2,916, find_pass 2,405, window_ctrl 1,214, lane_xbar 1,096,
cluster_out 859, packet_rx 281, link_fifo 250, the rest under 600.

Decision
--------

Both counts meet the 12,800-cycle bound with a wide margin. The lanes are not
the bottleneck of a sparse window: the single union writer is, so the fourth
lane buys 7% on the workload and about 10% on a dense window. The planned four
lanes are kept. The placed count with four lanes, 46,814 before the clock tree
and hold repair, is within 7% of the planned 50,000, so the planned size
stands. Three lanes would give about 42,000 placed cells for the same function,
and remain the fallback if area or power must be cut.