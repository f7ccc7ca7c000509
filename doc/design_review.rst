Design review
=============

The plan was reviewed before design work against the product requirements by
reviewers who had no part in it. Each fault below was shown with a failing
case, and the plan was fixed as stated. The last column gives the test or run
that covers the fault and its state in this repository.

.. list-table::
   :header-rows: 1
   :widths: 6 9 28 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - DR-1
     - Serious
     - Pairs sent back to back: pair 1 fills the free half in cycles 130-259 but cannot start before 389, so its last beat leaves about 522 cycles after its first pixel (limit 410).
     - The ingest opens the window for the next pair in cycle ``S + 122`` (``S + 250`` with 12-cycle slots), and a pair starts five cycles after its last beat.
     - Bench run ``workload`` checks every pair's latency and measures cycles per macroblock in the same run: 526 and 192 at five lanes (limits 538 and 192). It passes on the RTL, the synthesized netlist and the final netlist of run R06 (sign-off bench and gatesim).
   * - DR-2
     - Serious
     - Two consecutive macroblocks of one context run as two singles: B's last block leaves about 652 cycles after A's first pixel.
     - A dependent pair is never formed. A runs alone with idle partner slots and the waiting macroblock opens the next pair.
     - Bench run ``one_context`` (frames one, two and three macroblocks wide) checks every beat and every latency.
   * - DR-3
     - Serious
     - One 1080p stream in two slices: both slices write column 5 and the stream's left-column words, so the next rows predict from the other slice.
     - Neighbor rows, mode fields and context words are kept per neighbor context, each with its own base column and width. The east sidebands carry the context.
     - Bench run ``slices`` checks one stream sent as two concurrent slices in two contexts.
   * - DR-4
     - Serious
     - The worst neighbor bit travels about 1.45 mm to read registers drawn at bank 0's height and leaves about zero slack after the 5.24 ns access.
     - The 3:1 select, read registers and ``pred_gen`` sit level with channel 1, so the worst path is about 1.1 mm. The budget is derived from Liberty figures in :doc:`specification`. Earlier bank clocks are the reserve.
     - Placed timing at the slow corner with scan, OCV and uncertainty lists all 384 bank-to-read-register paths. All meet, the worst by 0.138 ns with ideal clocks (runs/r02_first_placement.rst), and by 0.039 ns after the clock tree with the banks clocked 0.25-0.28 ns early (runs/r04_clock_tree.rst). After routing, sign-off's extraction of run R06 has 33 of the 128 read registers missing by up to 0.43 ns (runs/r06_first_full_run.rst). In run R10, with a clock buffer for each bank pair, the paths from the banks' outputs miss by at most 0.14 ns, but 12 read registers miss by up to 0.90 ns on the path from the registered pair select through its fanout buffers, so the budget did not hold on the routed wires then (runs/r09_channel_buffers.rst). In run R13, with a select register for each pair and the channel selects packed under their pins, sign-off has one read register missing by 0.006 ns (runs/r13_closure.rst).
   * - DR-5
     - Serious
     - A context's macroblock is B of one pair and its successor A of the next. One context word held the corner and block 15's mode, written after cycle 254, while the successor needs it in cycle 256.
     - Fields are grouped by producer and consumer. The table in :doc:`specification` (Neighbor memory schedule) shows a margin of at least 54 cycles for every field.
     - Bench run ``b_then_a`` checks every beat and 128 cycles per macroblock.
   * - DR-6
     - Serious
     - ``axi_rst_n`` alone in mid-pair clears every base and width, and the core reads them directly, so all live contexts write columns 0-44 over one another.
     - The core uses ``clk`` copies loaded at each context's first descriptor. A copy loads only when the synchronized AXI reset has been released for two cycles.
     - Bench runs with ``axi_rst_n`` alone in mid-pair, a ``CONTEXT`` write in mid-frame, and an AXI access in the first cycle after the reset ends.
   * - DR-7
     - Serious
     - If nine lanes come in above 32,000 instances, eight lanes can come nearest, but they drop the third 1080p30 stream and cost more than five lanes for the same 12-cycle slot.
     - ``MODE_LANES`` is nine or five, chosen by the cell count after the first synthesis. The bench limits follow the slot.
     - 53,931 cells at nine lanes and 45,734 at five, so five lanes are used (runs/r01_first_synthesis.rst). The sign-off goals are the five-lane figures (192, 538 and 24 cycles), which the bench meets with 192, 526 and 18.
   * - DR-8
     - Minor
     - ``coef_out_mode`` carried the mode only, so the coder could not code prev_intra4x4_pred_mode_flag for block 5.
     - ``coef_out_mode`` carries the flag and rem_intra4x4_pred_mode.
     - Every bench run compares the field with the model.
   * - DR-9
     - Minor
     - Four reconstructed rows need four beats, but the plan gave them two cycles.
     - Row 0 leaves in the cycle the edge pixels are written, rows 1-3 in the next three cycles.
     - Run ``workload`` prints ``recon_loop_cycles`` from the port.
   * - DR-10
     - Minor
     - The bank column with the context memory is about 1,080-1,140 um high, and the context memory's pins faced the north edge.
     - Height restated. The context memory is R0 above bank 0 with its own channel.
     - ``flow/check_floorplan.tcl`` holds the placed design to the floorplan in CI, macro orientation and the context memory's place included.
   * - DR-11
     - Minor
     - A single-cycle core event can fall between ``axi_clk`` edges, and a write strobe of one ``axi_clk`` cycle lasts two ``clk`` cycles.
     - Counters stay on ``clk``, and AXI commands reach the core as single-cycle pulses.
     - Bench run ``axi`` checks counters after back-to-back events and that a command acts once.
   * - DR-12
     - Minor
     - With the divider outside the block, ``axi_clk`` would shift at 12.5 MHz while the constraints say 25 MHz.
     - The integration notes require the chip to bypass its divider in test mode.
     - ``tests/run_scan_shift.sh`` shifts all eight chains with both clocks at 40 ns and passes on the placed database and on the routed databases of runs R06, R08, R10, R12, R13, R14 and R15.

Second review
-------------

A second reading of the plan against the requirements found the cases below.
Each has a directed test or a constraint, run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 9 28 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - DR-13
     - Serious
     - One context 45 macroblocks wide: (44,0) opens a pair as A and (0,1) has no neighbor in A, so it becomes B. Both macroblocks then send context 0, block 0, row 0 and so on, and the east sinks, which see only context, block and row, mix them up.
     - A candidate with A's context is always dependent, so two macroblocks of one context never share a pair. One context alone still runs at 32 slots per macroblock.
     - Fixed. Bench run ``one_context +then=wide_frame`` sends (44,0) then (0,1) and checks every beat against the model. Every run checks at the ports that the two macroblocks of a pair differ in context.
   * - DR-14
     - Serious
     - A slice that starts in mid-frame, such as context 1 at (0,34), never loads its working copy if the frame start is read from the position, and every slice start reloads it if it is read from missing neighbors.
     - None needed. The descriptor has a ``first`` bit, and the copy is loaded on that bit only. :doc:`interface` now says so in the descriptor table.
     - Already handled. Bench run ``slices +then=slice_start`` starts context 1 at (0,34) with ``first`` and no neighbors and checks every beat. Run ``context_write`` covers a write in mid-frame.
   * - DR-15
     - Serious
     - The last two macroblocks of a frame, (43,29) and (44,29), are sent back to back without ``single``. The second depends on the first and becomes A of a new pair, which waits for a partner that never comes.
     - None needed in the design. ``single`` already means that a macroblock waits for no successor, in either position. :doc:`interface` now states it so and requires it on the last macroblock before any pause.
     - Already handled. ``one_context +then=wide_frame`` ends a frame this way with ``single`` on the last macroblock only, and the bench fails if any output is missing 781 cycles after the last beat. Clearing that ``single`` makes the run fail.
   * - DR-16
     - Serious
     - ``axi_rst_n`` falls alone just before a ``clk`` edge. The command register clears asynchronously inside the setup window of the ``clk`` flops that sample it, so they can go metastable, and no timing check sees it.
     - Both resets pass their synchronizer on assertion as well as release. Every clear pin is then driven from a flop of its domain, so recovery, removal and clear-to-output paths into the other domain are timed like any other path.
     - Fixed. Every bench run models both synchronizers at the ports and fails if a domain enters reset other than at its own clock edge. Runs ``core_reset`` and ``axi_reset`` drop each reset alone in mid-traffic. Sign-off times recovery and removal at the clear pins, and the functional constraints set the timer's switch for paths through clear pins, so clear to output into the other clock is timed too. In R21 both pass at every corner: the worst clear path from ``axi_rst_n`` into ``clk`` by 0.790 ns of setup and 0.382 ns of hold, and from ``rst_n`` into ``axi_clk`` by 0.514 ns and 1.088 ns (``make path-report``).
   * - DR-17
     - Serious
     - ``rst_n`` is low and ``axi_rst_n`` high. A ``CONTROL`` write is taken and answered OKAY, but its command reaches a core held in reset and is lost.
     - The register file samples the core's reset on ``axi_clk``, holds its ready outputs at 0 while the core is in reset, and answers SLVERR to a transfer that the core's reset caught. The write response moves to the second ``axi_clk`` edge, after the command has acted.
     - Fixed. ``core_reset`` ends with a sweep of 18 positions of the ``rst_n`` fall around a write and a read, each checked for its response, data and ready. The control unit test repeats it at eight and six edges.
   * - DR-18
     - Minor
     - The chip delivers ``axi_clk`` 150 ps after ``clk`` through its divider. A ``clk`` to ``axi_clk`` path that signed off at zero hold slack fails by 100 ps, and the chip team has no skew figure to meet.
     - The integration notes limit the skew between the two clock pins to 0.10 ns either way, and the functional constraints add it to the uncertainty of the paths between the clocks: 0.35 ns setup and 0.15 ns hold.
     - Fixed in ``flow/constraints/zunyite_imd.func.sdc``. Sign-off times every path between the clocks with the larger uncertainty, and in run R06 none of them misses.
