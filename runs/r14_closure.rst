R14 Second ECO round and the held read box
==========================================

R14 is ``make signoff RECORD=--record`` from a clean checkout of 03fcd81 with
an empty build folder and 8 threads. Against R13 it adds a second ECO round on
the repaired block's extraction, and holds the read box's cells in place
through the routing stage's legalization and every antenna repair (see
``r13_closure.rst``, "After R13").

Results
-------

The run took 13,452 s (224 minutes) from the SRAM release to the end of the
project's own checks. Stage times: synthesis 79 s, floorplan 21 s, placement
308 s, clock trees 923 s, routing 3,558 s, first ECO round 2,604 s, second
round 1,562 s, finishing 316 s, and 79 minutes for the views, the sign-off
(DRC 3,574 s) and the own checks. Routing took 814 s longer than in R13; its
extra time was not analysed.

Worst slack at the slow corner, stage by stage, on the flow's estimates and
then its own extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - R13 WNS, ns
     - R14 WNS, ns
     - R14 hold, ns
   * - After placement
     - -0.055
     - -0.055
     - 
   * - After the clock trees
     - -0.101
     - -0.101
     - +0.035
   * - Global routes, before repair
     - -1.548
     - -1.548
     - 
   * - Global routes, after repair
     - -0.050
     - -0.050
     - -0.268
   * - Extracted after detailed routing
     - -0.227
     - -0.227
     - -0.291
   * - Extracted after the first ECO round
     - -0.006
     - -0.079
     - -0.171
   * - First round's estimate after the second round
     - 
     - +0.026
     - +0.041
   * - Extracted after the second round
     - 
     - -0.032
     - +0.033

Every stage up to detailed routing repeated R13's figures. The held read box
changed the routing, and the first ECO round then left one path at -0.079 ns
where R13's had left -0.006 ns.

Sign-off
--------

The verdict was SIGNOFF FAIL with 26 checks passed
(``runs/excerpts/r14_signoff.txt``)::

   FAIL  electrical   19 of 20 items passed
         fail pending/capacitance/*: nothing fails under the pending row zunyite_imd:electrical:capacitance/*: remove the row
   FAIL  slack        35 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row zunyite_imd:slack:hold/*: remove the row
         fail setup/func/slow_1p08V_125C: -0.031751 ns (at least 0), u_block_path.u_mode_sel.top_available$_DFF_P_/Q to u_block_path.u_fwd_quant.residual[98]$_DFF_P_/D; 1 of 10516 endpoints miss, by 0.03175 ns in all

Hold (+0.033 ns, at the fast corner) and capacitance (worst 294 fF against
300 fF) now pass, so their pending rows go. Setup misses at one endpoint by
0.032 ns, and its pending row carries R14's figure. DRC, LVS, antenna, IR drop
(0.083% on VDD, 0.057% on VSS), clocks (slew 119.5 ps, port skew 0.457 ns),
equivalence, gate-level simulation, coverage (100% and 100%), mutants (27 of
30, 17 of 20 in control), power (21.17 mW) and the four goals pass.

The project's own checks in the same run all pass: the scan shift simulation
(8 chains), the four-state run and the routed floorplan check, which now finds
none of the 128 read registers and 3:1 select cells outside the read box (R13:
one, two rows below it).

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - Setup WNS, endpoints
     - -0.006 ns, 1
     - -0.032 ns, 1
   * - Hold
     - -0.016 ns at 2 endpoints (slow)
     - +0.033 ns (fast)
   * - Capacitance, worst
     - 303.2 fF, over
     - 294 fF
   * - Cell area
     - 828,778 um2
     - 828,947 um2
   * - Routed floorplan check
     - fail, one read register outside the box
     - pass

Cause of the setup miss
-----------------------

The failing path runs from ``u_mode_sel.top_available`` to
``u_fwd_quant.residual[98]``. Its launch clock comes 0.59 ns after its capture
clock (2.855 ns against 2.266 ns), and one stage takes 1.409 ns: the
sg13g2_nand4_1 ``_77541_`` at x = 1,567 um drives ``chosen_prediction[44]``
296 um east to the buffer ``place19817`` at x = 1,863 um, 91 fF with 1.65 ns of
slew. Every other stage of the path has less than 0.36 ns of slew. The kit has
no larger NAND4, and the ECO's repair cannot rebuffer on extracted wires
(RSZ-0075, ``makeBufferedNet failed``), so both rounds could only swap pins
and resize other cells. The second round read +0.026 ns on its estimate, but
the nets that it changed were timed on wire-load models (EST-0027) and the
extraction after it read -0.032 ns.

The same endpoint was the one where the global routes predicted R13's
extracted slack 0.18 ns too well.

Changes
-------

Both are in the ECO (``flow/zunyite_imd/eco.tcl``); no stage before it
changes.

* The nets that repair changes are estimated from their placement, while the
  untouched nets keep their extracted values (``est::set_parasitics_src
  placement`` after the extraction is read). Without a source, a buffer
  inserted on the failing path made it read -0.154 ns instead of -0.079 ns,
  since its driver was still loaded by the old extracted wire. With placement
  as the source the endpoint read +0.495 ns after the same buffer.
* After setup repair, every driver on a path that still misses the ECO's
  setup margin (0.02 ns) with more than 1.0 ns of slew at the slow corner gets
  an sg13g2_buf_4 beside it, which then drives the wire.

Trials
------

Both trials ran from copies of the working tree on R14's databases.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it ran
     - Result
   * - T9b
     - The second ECO round with both changes on R14's first-round database
     - Setup repair now inserted 5 buffers, but ended at -0.128 ns on its
       estimate. One weak driver (``_77541_``) was buffered, after which the
       estimate read +0.014 ns. After routing and extraction the flow read
       setup +0.035 ns and hold +0.033 ns, with no slew, capacitance or
       fanout violation.
   * - T9
     - Both ECO rounds with both changes on R14's routed database, then
       ``make signoff RECORD=--record``
     - First round: no weak driver was left (its setup repair ended at
       +0.023 ns), and the extraction after it read -0.022 ns and -0.002 ns
       (R14: -0.079 ns and -0.171 ns). Second round: no weak driver, one
       hold buffer; the flow's extraction after it read setup +0.035 ns and
       hold +0.002 ns. Sign-off of its layout: SIGNOFF PASS, see below.

T9's ``make signoff RECORD=--record`` (views, the whole sign-off and the own
checks, 4,174 s) ran with an empty pending list and ended SIGNOFF PASS with 28
checks passed (``runs/excerpts/t9_signoff.txt``): setup +0.035 ns at the same
endpoint, ``residual[98]``, hold +0.002 ns at the fast corner (``A_DIN[46]``
of the mode memory), capacitance worst 294 fF, clock slew 119.5 ps, port skew
0.456 ns, IR drop 0.083%, DRC and LVS clean. The scan shift simulation (8
chains), the four-state run and the routed floorplan check passed. Its
recorded figures were not kept: ``runs/signoff.csv`` holds R14's.

Since every stage up to routing repeated R13's figures in R14, T9's ECO rounds
are what a clean run of the changed flow would do, but T9 is not a clean run:
the block is signed off only when ``make signoff`` from a clean checkout
passes.

Hold in the second round
~~~~~~~~~~~~~~~~~~~~~~~~

In T9's second round, hold repair started at -0.002 ns on ``A_DIN[46]`` of
the mode memory, from ``u_nbr_store.mode_din_q[6]``, and reported every
endpoint at +0.040 ns or more after one hold buffer that went elsewhere. The
path was left as it was, and the extraction after the round read +0.002 ns.
Rerunning the round's repairs on T9's first-round database showed why: after
hold repair the register's output net read 0.125 pF, estimated from its
placement, against 0.086 pF extracted, so the repair counted 0.06 ns of delay
that the routed wire does not have. No cell on that net had changed, so the
likely reading, not checked in the tool's source, is that repair re-estimates
each net that it tries a move on, even when the move is undone, and the
estimate then replaces the extracted value. The routing source
(``detailed_routing``) behaved the same. Before the change such nets would
have fallen back to wire-load models, which underestimate the wire and so err
the safe way for hold. This weakness stands: the hold margin of 0.04 ns does
not cover it.
