R13 Channel packing, select register clocks and fed clock taps
==============================================================

R12 missed setup by 0.262 ns, clock slew and port skew at four registers,
hold by 2 ps and capacitance by 1.5 fF. Reading its reports and database gave
these causes:

* The worst read, bank 5 to ``bank_rd_q[14]``, spent 0.61 ns in a 2:1 select
  output (sg13g2_nand2_2) that drove 150 fF from x = 279 um to x = 805 um
  along channel 2. The next cell of the select had been packed at the channel
  mouth. The placement stage packed each select cell at the mean x of its
  drivers, but removed the buffers that timing-driven placement had left on
  the cone only after packing, so 31 cells of pair 2 had no packed driver and
  took the mouth as their target. Pairs 0 and 1 had none.
* The bank clocks came up to 0.26 ns after their target, so the banks led
  their read registers by 0.04 to 0.16 ns instead of 0.3 ns. Each hung
  clock buffer hung its own wire of up to 1.3 mm on a net of the upper tree,
  which slowed every register below that net: in trial T6 the pixel port's
  hung buffer put the first register of scan chain 1 0.29 ns later.
* The tree builder clustered the pair select registers, in the middle of
  their channels, with registers on both sides of the column (419 ps of
  clock slew), and fed the leaf of chain 1's first register, west of the
  column, from a net east of it (0.70 ns after the mean).
* The ECO's setup repair on extracted wires failed every rebuffering move
  (``RSZ-0075 makeBufferedNet failed``) and could only resize and swap pins,
  while the repair on the global routes stopped after five passes with 25
  endpoints at -0.347 ns.

Changes
-------

The placement stage removes the read cone's stale buffers before packing.
The clock stage takes the pair select registers off the builder's net and
clocks each from its bank pair's hung buffer, hangs the leaf of any scan chain
head that comes more than 0.25 ns after the mean from a tap of its own, feeds
every hung buffer through a buffer placed beside its tap's driver, and delays
the read registers' clock gate until every bank leads them by 0.3 ns. The
routing stage repairs setup on the global routes for up to 20 passes with a
0.05 ns margin. The ECO repairs hold with a 0.04 ns margin and repairs slew
and capacitance once more after it.

Trials
------

Both trials ran from copies of the working tree, T6 from R12's floorplan and
T6b from T6's placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it tried
     - Result
   * - T6
     - Stale buffers removed before packing, select registers on the bank
       pairs' buffers, the longer repair on global routes
     - Placement -0.055 ns. Tree -0.104 ns, bank reads +0.04 to +0.17 ns on
       the tree's estimates, bank clocks 0.12 to 0.26 ns after target, chain
       1's head 0.53 ns after the mean. Global routes -1.473 ns before repair
       and -0.174 ns at 9 endpoints after it (R12: -0.347 ns at 25). Stopped
       in detailed routing for T6b.
   * - T6b
     - T6 with chain heads hung, feed buffers at the taps and the read gate
       delay
     - Every SRAM clock within 0.05 ns of its target, one delay cell ahead of
       the read gate, bank reads +0.31 to +0.52 ns on the tree's estimates,
       chain heads within 0.24 ns of the mean, select registers at 0.07 to
       0.08 ns of clock slew. Global routes -1.548 ns before repair and
       -0.039 ns at 6 endpoints after it.

A first version of T6b hung the chain head without feed buffers. Its tap
search chose an upper tree net for the chain head, and the banks hung below
that net came 0.18 ns later than in T6, so the feed buffers followed.

R13 is ``make signoff RECORD=--record`` from a clean checkout of c047a37,
which holds every change above. Its tree repeats T6b's figures exactly.

Results
-------

R13 ran 8 threads from an empty build folder and took 9,853 s (164 minutes)
from the SRAM release to the end of the project's own checks. Stage times:
synthesis 79 s, floorplan 25 s, placement 336 s, clock trees 1,002 s, routing
2,744 s, ECO 2,481 s, finishing 262 s, and 49 minutes for the views, the
sign-off and the own checks.

Worst slack at the slow corner, stage by stage, on the flow's estimates and
then its own extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - R12 WNS, ns
     - R13 WNS, ns
     - R13 hold, ns
   * - After placement
     - -0.060
     - -0.055
     - 
   * - After the clock trees
     - -0.050
     - -0.101
     - +0.035
   * - Global routes, before repair
     - -1.658
     - -1.548
     - 
   * - Global routes, after repair
     - -0.354
     - -0.050
     - -0.268
   * - Extracted after detailed routing
     - -0.344
     - -0.227
     - -0.295
   * - Extracted after the ECO
     - -0.262
     - -0.006
     - -0.016

The worst bank read after placement went from -0.06 ns to +0.238 ns, and in
sign-off one read misses by 0.006 ns where 14 endpoints missed by up to
0.262 ns. The global routes
predicted the extracted slack 0.18 ns too well this time, at
``u_block_path.u_fwd_quant.residual[98]``, where R12 had agreed within
0.01 ns. The ECO fixed the two setup endpoints by resizing (+0.056 ns on its
estimate) and 234 hold endpoints with 204 buffers, but the buffers' new wires
and the rerouted nets were timed on wire-load estimates until the finishing
stage extracted them, which left the three misses below.

Sign-off
--------

The verdict was SIGNOFF FAIL with 25 checks passed::

   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout26690/X 303.2 fF (at most 300)
   OPEN  slack        33 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.005672 ns (at least 0), u_nbr_store.u_bank3.u_macro/A_DOUT[8] to u_nbr_store.bank_rd_q[8]$_DFF_P_/D; 1 of 10516 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.01555 ns (at least 0), u_nbr_store.bank_din_q[32]$_DFF_P_/Q to u_nbr_store.u_bank1.u_macro/A_DIN[32]; 2 of 10510 endpoints miss
   FAIL  clocks       16 of 18 items passed
         fail pending/slew/*: nothing fails under the pending row zunyite_imd:clocks:slew/*: remove the row
         fail pending/port_skew/*: nothing fails under the pending row zunyite_imd:clocks:port_skew/*: remove the row

Clock slew (120 ps at typical) and port skew (0.471 ns at slow, limit 0.5)
now pass, so the clock rows left ``signoff/pending``. The three misses stand
there with their R13 figures, and a rerun of slack, clocks and electrical on
R13's layout read OPEN, PASS and OPEN (``runs/excerpts/r13_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - Setup WNS, endpoints
     - -0.262 ns, 14
     - -0.006 ns, 1
   * - Hold
     - -0.002 ns at 2 endpoints (fast)
     - -0.016 ns at 2 endpoints (slow)
   * - Capacitance over the limit
     - 1 pin, 301.5 fF
     - 1 pin, 303.2 fF
   * - Clock slew at typical
     - 419 ps
     - 120 ps
   * - Port skew at slow
     - 0.696 ns
     - 0.471 ns
   * - Cell area
     - 827,424 um2
     - 828,778 um2
   * - IR drop on VDD
     - 0.10%
     - 0.081%

DRC, LVS, antenna, IR drop, equivalence, gate-level simulation, coverage,
mutants (27 of 30, 17 of 20 in control, the same six survivors) and the four
goals passed. The scan shift simulation passed all eight chains and the
four-state run passed. The routed floorplan check failed on one read register,
``u_nbr_store.bank_rd_q[50]``, which sits at y = 480.06 um, two rows below the
read box (487.62 um) where the check allows one. Legalization after the
fences are dissolved moved it. The check was left as it is.

Not done, and why
-----------------

* The ECO's repair is one round, whose buffers and reroutes stay on
  wire-load estimates until the final extraction. A second round on the
  repaired block's extraction is the next step.
* The read box is fenced only until global routing, so later legalization can
  move its cells. Keeping its cells in place through the routing stage's
  repair is the next step for the floorplan check.
* The global routes underestimated one quantizer path by 0.18 ns, which the
  routing stage's margin of 0.05 ns did not cover.

After R13
---------

Trial T7 took the ECO database of trial T6b, whose figures matched R13's at
every stage, and ran a second ECO round on its extraction (``flow/stages/eco2.tcl``).
The round found one setup endpoint at -0.006 ns, seven hold endpoints at
-0.016 ns and ten nets near the capacitance limit. It swapped one cell's pins,
added six hold buffers and three buffers, and rerouted the nine cells' nets in
1,824 s. The flow's own extraction then read setup +0.021 ns and hold
+0.040 ns.

The whole sign-off of T7's layout (its hand-off views written first, with an
empty pending list) passed 28 checks: slack (setup +0.021 ns, hold
+0.040 ns), clocks, electrical, DRC, LVS, antenna, IR drop and the rest. It
failed one, record, because the trial's copy still held R12's recorded figures
and its setup slack differs from R12's -0.262 ns by more than 0.15 ns. Against
R13's recorded -0.006 ns the difference is 0.026 ns, but record was not rerun
against R13's figures. T7's routed floorplan check was not run, and its read
box holds the same read register two rows below the box as R13's::

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2781 s
   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: 0.020666, recorded as -0.26232 (within 0.15)
   SIGNOFF FAIL zunyite_imd (not signed off): 28 passed; failed: record

Trial T8 ran the routing stage from T6b's tree up to the antenna repair
before detailed routing, with the read box's cells held in place while repair's
cells were legalized. ``u_nbr_store.bank_rd_q[50]`` still ended at y = 480.06
um. With the cells held during the antenna repair too, no read box cell left
the box, and slack on the global routes stayed at -0.050 ns. The diode
placement had moved it. The flow now holds the read box's cells, except those
that repair resized, through both legalizations and every antenna repair
after the fences are dissolved. The detailed routing and ECO that follow were
not run with this change.

Neither trial is a clean run, and the second ECO round and the held read box
are not yet in a run of ``make signoff`` from a clean checkout.
