R18 to R21 Sign-off on the kit's Liberty 0.1.4
===============================================

Three timing claims rested on less than they stated. The standard cells were
timed on the OpenROAD flow's copy of the kit's Liberty (revision 0.1.3), while
the kit itself carries revision 0.1.4, whose input pins have a capacitance
range. ``scan_en`` was held by case analysis in both modes, so nothing timed it
into the scan flops and clock gates. Paths through clear pins were not timed at
all, since OpenSTA leaves them out unless ``sta_preset_clear_arcs_enabled`` is
set. R18 is the first clean run with all three mended, and R21 repeats its
stages up to routing and closes the two misses that R18 left.

Changes
-------

* ``cell_lib`` in the flow's settings and a ``[[corner]]`` entry for each
  corner in the sign-off configuration name the kit's own views, revision
  0.1.4.
* The shift constraints leave ``scan_en`` free and give it the same quarter
  period outside the block as the chains, against both clocks.
* The functional constraints set ``sta_preset_clear_arcs_enabled`` and cut
  the paths from each reset synchronizer through a clear pin and a register
  output into its own clock. The four-state run, which now also checks that no
  field of an output row is unknown, covers the registers without a clear.
* Placement moves a select register's load that global placement left outside
  every channel to the channel that it drives. With the new Liberty the
  inverter for the other half of pair 2's selects lay east of the strip, and
  the placement stage stopped on it.

Trial T13, a build of the working tree with the first change to the clock tree
stage, read setup -0.130 ns and hold +0.040 ns there. A first timing of the
clear arcs on its placement, before the cut, gave 847 failing endpoints and
-4.612 ns: the reset tree adds its delay to every path that starts at a
register cleared by the same reset. With the cut, the paths left were those
into the other clock, and the worst, from the core reset through
``framing_count_q`` into ``rdata_q``, met after the clock tree stage's repair.

R18
---

R18 is ``make signoff RECORD=--record`` from a clean checkout of b3e15ab with
an empty build folder and 8 threads. It took 6,261 s: synthesis 36 s,
floorplan 11 s, placement 199 s, clock trees 487 s, routing 1,677 s, the ECO
rounds 753, 452 and 465 s, finishing 151 s, then the views, the sign-off and
the own checks. Synthesis gave 47,351 cells, as in R15.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, ns
     - Hold, ns
   * - Placement estimate
     - -0.007
     - 
   * - Clock tree estimate
     - -0.134
     - +0.040
   * - Global routes, before and after repair
     - -0.712, -0.313
     - 
   * - Extracted after detailed routing
     - -0.441
     - -0.236
   * - Extracted after the first ECO round
     - -0.052
     - +0.034
   * - Extracted after the second round
     - -0.060
     - +0.040
   * - Sign-off
     - -0.053
     - +0.088, +0.073, +0.041 (slow, typical, fast)

Sign-off ended SIGNOFF FAIL with 26 checks passed and two failed::

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.052523 ns (at least 0), u_block_path.g_lane[4].u_lane.pair_is_mpm$_DFF_P_/Q to u_block_path.g_lane[4].u_lane.cost[11]$_DFF_P_/D; 4 of 10516 endpoints miss, by 0.1447 ns in all
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.6447 ns (at most 0.5), u_nbr_store.ctx_din_q[45]$_SDFF_PN0_/CLK at 3.138, mean 2.494; 2 of 174 port registers over

DRC, LVS, antenna, IR drop, electrical, equivalence, the gate-level runs,
coverage, mutants and the goals passed. The scan shift (eight chains), the
four-state run, the routed floorplan check and the hand-off SDC check passed.

Setup. The failing path ran from ``_52074_``, an XOR of lane 4's cost adder,
through thirteen sg13g2_buf_1 cells of fanout one, all within 25 um of it, to
``_52216_``. Six were named ``rebuffer250xx`` (routing stage repair) and seven
``rebuffer263xx`` (first ECO round). They carried 1.3 ns of delay. Repair had
put them on a side branch of the XOR's net to shield its other loads, one per
pass, until the branch became the worst path. With the chain gone, the next
stages were two sg13g2_o21ai_1 cells at 0.72 ns and 0.58 ns of slew, which the
weak-driver step (then 1.0 ns) did not reach.

Clocks. ``ctx_din_q[45]`` heads chain 6 and ``ctx_din_q[42]`` ends chain 5.
Both are behind the context memory's data gate ``u_gate_ctx_din``, whose tree
clocked them 0.645 ns after the mean. The clock tree stage moves only free
registers on port paths, and the chains' ends are set by placement.

Fixes
-----

Trials T14 and T15 ran the second ECO round on R18's first round:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the round, extracted, ns
     - Hold, ns
   * - R18
     - none
     - -0.060 (``cost[11]``)
     - +0.040
   * - T14
     - chains of three or more fanout-one repair buffers within 50 um removed
     - +0.012 (``cost[9]``)
     - +0.039
   * - T15
     - as T14, and weak drivers buffered from 0.5 ns of slew
     - +0.131 (``residual[143]``)
     - +0.039

The chains must be removed before incremental global routing starts: removed
while it ran, the router stopped with GRT-0703 on the net that lost the
buffers.

For the port registers, the ECO's first two rounds move a register on a port
path that sits behind a clock gate, and that the extracted tree clocks more
than 0.25 ns after the mean, to another net of its gated tree. R20, a run of
9ee2569 on R18's stages up to routing, took the first net up the tree whose
driver was no later than 0.15 ns after the mean, ``clknet_3_4_0``, three
levels up. That net then ran over the context memory, and the router left
nine shorts with the memory's Metal5 straps::

   violation type: Short
       srcs: net:clknet_3_4_0_u_nbr_store.ctx_din_clk net:VSS
       bbox = (559.1400, 1122.8400) - (559.3400, 1124.4400) on Layer Metal5

R20 was stopped in its first round. The step now takes the nearest net of the
gated tree whose driver is no later than 0.3 ns after the mean: in R21 that
was the clock gate's own drive net, 12 um and 28 um from the two registers.

R21
---

R21 is ``make signoff RECORD=--record`` from a clean checkout of 3098b23 with
8 threads. Its build folder held R18's SRAM release, netlist, floorplan,
placement, clock tree and routing databases with their content stamps, whose
inputs are unchanged from b3e15ab, so make started at the first ECO round. It
took 3,708 s from there: the ECO rounds 674, 617 and 404 s, finishing 151 s,
then the views, the sign-off (DRC 1,468 s) and the own checks.

.. list-table::
   :header-rows: 1

   * - Point
     - R18 setup, ns
     - R21 setup, ns
     - R21 hold, ns
   * - Extracted after detailed routing
     - -0.441
     - -0.441
     - -0.236
   * - Extracted after the first ECO round
     - -0.052
     - +0.115
     - +0.034
   * - Extracted after the second round
     - -0.060
     - +0.138
     - +0.039
   * - Sign-off
     - -0.053
     - +0.139
     - +0.087, +0.072, +0.040 (slow, typical, fast)

The first round moved ``ctx_din_q[42]`` and ``ctx_din_q[45]`` to the gate's
drive net and buffered four weak drivers, among them both sg13g2_o21ai_1 cells
of lane 4; no chain of repair buffers was left to remove in any round. The
last round put one delay cell in front of ``lambda[2]``'s scan input.

Sign-off ended SIGNOFF PASS with 28 checks passed
(``runs/excerpts/r21_signoff.txt``)::

   SIGNOFF PASS zunyite_imd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R21
   * - Setup at slow, ns
     - -0.053 (``cost[11]``)
     - +0.139 (``residual[143]``)
   * - Hold at slow, typical, fast, ns
     - +0.088, +0.073, +0.041
     - +0.087, +0.072, +0.040
   * - Port registers of ``clk`` at slow, from the mean, ns
     - 0.645 (``ctx_din_q[45]``, late)
     - 0.415 (``ctx_din_q[45]``, early)
   * - Clock slew at typical, ps
     - 123.4
     - 123.4
   * - IR drop, VDD and VSS
     - 0.101%
     - 0.101%, 0.059%
   * - Standard-cell area, um2
     - 831,345
     - 831,218

The scan shift (eight chains, 4,860 flops), the four-state run, the routed
floorplan check and the hand-off SDC check passed: the six written files gave
the project constraints' worst slack at every mode, corner and check, within
0.0000 ns (``runs/excerpts/r21_handoff_sdc.txt``).

``flow/path_report.tcl`` (``make path-report``, added after R21 and run on
its build) times ``scan_en`` and the clear paths on the final database and
its extraction, one corner a session (``runs/excerpts/r21_path_report.txt``).
In shift mode ``scan_en`` reaches all 4,980 scan enables, 120 of them clock
gates, with setup +21.343 ns at slow and hold +0.251 ns at fast. The clear
paths from ``axi_rst_n``'s synchronizer into ``clk`` have setup +0.790 ns and
hold +0.382 ns at worst, and those from ``rst_n``'s into ``axi_clk``
+0.514 ns and +1.088 ns.

Not done
--------

* R22, ``make signoff RECORD=--record`` from a clean checkout of c5c9e44
  (the flow of 3098b23) with an empty build folder and 8 threads, repeated
  every database of R18 and R21 bit for bit by MD5: the netlist, the
  floorplan, placement, clock tree and routing databases, the three ECO
  rounds' databases, the final database, netlist and DEF. Its GDS has the
  same size and differs from R21's in 2,184 bytes from the first record on,
  which holds the time of writing; it was not compared shape by shape. R22
  was stopped while writing the views, to land before the session's end, so
  its own sign-off did not run. Stage times: synthesis 39 s, floorplan 10 s,
  placement 184 s, clock trees 390 s, routing 1,527 s, ECO rounds 695, 686
  and 345 s, finishing 135 s.
* The four-state run covers the cut clear paths on the RTL only. On R18's
  final netlist with the kit's cell models its traffic did not get through in
  6,000 cycles, which was not pursued.
* The first ECO round still starts 0.44 ns from zero (R18, R21).
