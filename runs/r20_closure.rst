R18 to R20 Sign-off on the kit's Liberty 0.1.4
===============================================

Three timing claims rested on less than they stated. The standard cells were
timed on the OpenROAD flow's copy of the kit's Liberty (revision 0.1.3), while
the kit itself carries revision 0.1.4, whose input pins have a capacitance
range. ``scan_en`` was held by case analysis in both modes, so nothing timed it
into the scan flops and clock gates. Paths through clear pins were not timed at
all, since OpenSTA leaves them out unless ``sta_preset_clear_arcs_enabled`` is
set. R18 is the first clean run with all three mended, and R20 repeats its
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
buffers. Trial T16 ran the first round with the port register step, which
moved both registers to ``clknet_3_4_0_u_nbr_store.ctx_din_clk``, three
levels up their gated tree; it was stopped during routing, since R20 repeats
it.

R20
---

R20 is ``make signoff RECORD=--record`` from a clean checkout of 9ee2569 with
8 threads. Its build folder held R18's SRAM release, netlist, floorplan,
placement, clock tree and routing databases with their content stamps, whose
inputs are unchanged from b3e15ab, so make started at the first ECO round.
