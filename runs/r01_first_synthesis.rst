R01 First synthesis and the number of lanes
===========================================

The first synthesis of the full RTL decides ``MODE_LANES``. The flow's
synthesis stage (``flow/stages/synth.tcl``, slow-corner Liberty, the flow's
delay-driven ABC script at 7.5 ns) was run at nine and at five lanes on commit
f116068. Cells are counted per RTL module with the hierarchy kept, without
buffers and tie cells (``flow/cell_report.py``). The nine macros count one
instance each.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, 9 lanes
     - Cells, 5 lanes
   * - ``cost_lane`` (all lanes)
     - 19,692
     - 10,940
   * - ``fwd_quant``
     - 8,644
     - 8,644
   * - ``inv_recon``
     - 8,642
     - 8,642
   * - ``pred_gen``
     - 6,369
     - 7,085
   * - ``ingest``
     - 3,002
     - 3,026
   * - ``mode_sel``
     - 2,544
     - 2,351
   * - ``axi_regs``
     - 2,120
     - 2,120
   * - ``nbr_store``
     - 1,791
     - 1,791
   * - Other modules
     - 1,127
     - 1,135
   * - Total
     - 53,931
     - 45,734
   * - Flops
     - 4,973
     - 4,754
   * - Buffers and ties, not counted
     - 2,597
     - 2,588
   * - Standard-cell area, um2
     - 740,208
     - 650,880

Both counts lie above the planned 32,000 instances. Five lanes lie nearer,
so the design uses ``MODE_LANES = 5``: 12-cycle slots, 192 cycles per
macroblock, sixteen D1 streams or two 1080p30 streams. The testbench limits
follow the slot: 192 cycles per macroblock, 538 cycles of pair latency and
24 cycles of reconstruction loop.

The count depends on the mapping. Yosys' default ABC script gave about 35,000
cells for the block path at nine lanes instead of 48,700, but missed 7.5 ns by
up to 1.5 ns before placement, so the delay-driven script stays. Every mapping
tried put five lanes nearer 32,000.

The locked goals of the sign-off limits (128, 410 and 16 cycles) are the
nine-lane figures. With five lanes they are listed as pending items in
``signoff/pending``, with the five-lane figures they meet.
