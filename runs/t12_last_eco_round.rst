T11, T12 The ECO's last round on extracted wires
=================================================

Release 1.1 (R15) signed off with setup +0.035 ns at ``residual[98]`` and
hold +0.002 ns at ``A_DIN[46]`` of the mode memory at the fast corner. These
trials ran the ECO of the current flow on the routed database of B16, a clean
build of R15's flow whose routes extract to R15's figures
(``b16_estimates.rst``). The flow's stages are deterministic at a fixed thread
count, so a clean run of the same flow repeats these databases: R16's
placement database, from a clean checkout of 6ac3dd4, equalled B16's bit for
bit (MD5), and the flow has not changed ahead of the ECO since.

T11: setup aim and weak drivers
-------------------------------

T11 ran the first two ECO rounds of 6ac3dd4, where setup repair aims at
+0.12 ns instead of +0.02 ns, with 8 threads. The first round's setup repair
ended at +0.091 ns on its estimates, and its weak-driver step, which buffers
drivers with more than 1.0 ns of slew on paths short of the setup margin, now
reached the NAND4 on R15's worst path::

   eco: _77541_/Y (sg13g2_nand4_1) drove 1.646 ns of slew, buffered beside it

.. list-table:: Worst slack at the slow corner (setup) and over the flow's corners (hold), ns
   :header-rows: 1

   * - Point
     - R15 setup
     - R15 hold
     - T11/T12 setup
     - T11/T12 hold
   * - Extracted after detailed routing
     - -0.227
     - -0.291
     - -0.227
     - -0.291
   * - Extracted after the first round
     - -0.022
     - -0.002
     - +0.075
     - -0.001
   * - Second round's estimate after setup repair
     - +0.025
     - 
     - +0.136
     - 
   * - Extracted after the second round
     - +0.035
     - +0.002
     - +0.057
     - +0.002
   * - Extracted after the last round (T12)
     - 
     - 
     - +0.137
     - +0.040

After the second round ``residual[98]`` read +0.475 ns, and the worst setup
endpoint had moved to a neighbor read, ``bank_rd_q[16]`` from bank 2, at
+0.057 ns. Hold was again +0.002 ns at ``A_DIN[46]`` of the mode memory, with
four more of its data pins under the 0.04 ns margin (``A_DIN[38]``, ``[30]``,
``[22]`` and ``[14]``, +0.011 to +0.025 ns).

Hold round with repair (6ac3dd4, failed)
-----------------------------------------

The first version of the last round repeated the hold repair on the second
round's extraction. Repair found the five pins, tried a move on each and then
timed their nets on placement estimates, so it reported the margin met
without adding a buffer, and its slew repair afterwards stopped::

   0 |  0 |  0 |  0 | +0.0% |  0.002 | 0.000 | u_nbr_store.u_mode_mem.u_macro/A_DIN[46]
   final |  0 |  0 |  0 | +0.0% |  0.040 | 0.000 | u_nbr_store.u_ctx_mem.u_macro/A_DIN[12]
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place24021/X' and net 'net24020' at grid (2437200, 399600): found route to 1 pins, expected 8

The clean run R16 of 6ac3dd4 was stopped during routing for this reason.

T12: delay cells and a sizing step
----------------------------------

The last round now puts a sg13g2_dlygate4sd3_1 in front of each pin that the
extraction leaves short of the hold margin, where the endpoint has 1.5 ns of
setup to spare. With that alone (2b57fd2) the five mode memory pins got a
delay cell each and hold came to +0.040 ns, but setup stayed at +0.058 ns
(``bank_rd_q[16]``). The clean run R17 of 2b57fd2 was stopped during routing
once T12 showed the sizing step below, since R17 could not have met the setup
margin.

The neighbor read path to ``bank_rd_q[16]`` after the second round::

   0.006  0.054  5.347  8.072 v u_nbr_store.u_bank2.u_macro/A_DOUT[16]
   ...
   0.353  0.260  0.271  8.627 ^ neighbor_drive_10624591/X (sg13g2_buf_8)
   0.028  0.451  0.759  9.386 v _80774_/Y (sg13g2_nand3_1)
   ...                  0.058   slack (MET)

T12 added a setup step ahead of the delay cells: repair on the extracted
wires with sizing and pin swaps only (no buffering, cloning or buffer
removal), so that no new wire is timed on an estimate. It swapped the pins of
one cell, the 3:1 select's sg13g2_nand3_1, whose delay fell from 0.759 ns to
0.681 ns, and ``bank_rd_q[16]`` came to +0.152 ns. Extracted by the flow after
the round, worst setup was +0.137 ns and worst hold +0.040 ns. T12 ran with
6 threads, and T12b repeated its figures with 8. The worst setup endpoints
after the round, from T12b's sign-off at the slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack, ns
   * - ``u_nbr_store.bank_rd_q[8]``
     - bank 3 ``A_DOUT[8]``
     - +0.137
   * - ``u_nbr_store.bank_rd_q[50]``
     - bank 2 ``A_DOUT[50]``
     - +0.138
   * - ``u_nbr_store.bank_rd_q[16]``
     - bank 2 ``A_DOUT[16]``
     - +0.152
   * - ``u_fwd_quant.residual[26]``
     - ``u_mode_sel.left_available``
     - +0.157
   * - ``u_fwd_quant.residual[16]``
     - ``u_mode_sel.left_available``
     - +0.182
   * - ``g_lane[4].u_lane.cost[12]``
     - ``g_lane[4].u_lane.pair_is_mpm``
     - +0.184
   * - ``g_lane[2].u_lane.pair_sum[53]``
     - ``u_block_path.stage[2]``
     - +0.206
   * - ``u_fwd_quant.residual[17]``
     - ``u_mode_sel.left_available``
     - +0.223
   * - ``g_lane[4].u_lane.cost[11]``
     - ``g_lane[4].u_lane.pair_is_mpm``
     - +0.268
   * - ``g_lane[4].u_lane.pair_sum[48]``
     - ``u_pred_gen.value[217]``
     - +0.271

The neighbor reads limit setup next, behind the 3:1 select in the read box,
then the mode selector's paths to the residual registers and the lanes' sums.

T12b: sign-off of the last round
--------------------------------

T12b ran the last round of 90fdd36 with 8 threads on T11's second round, and
then the finishing stage, the views with the hand-off SDC of both modes at
three corners, the whole sign-off and the project's own checks, as
``make signoff`` does after the ECO. It is a trial on B16's databases, not a
clean checkout, and ran from 18:25 to 19:40 UTC.

Sign-off read the lock as not applicable outside the project's tree and
ended::

   PASS  slack        36 of 36 items passed, 158 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zunyite_imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: T12b's sign-off against R15's
   :header-rows: 1

   * - Figure
     - R15
     - T12b
   * - Setup at slow
     - +0.035 ns, ``residual[98]``
     - +0.137 ns, ``bank_rd_q[8]``
   * - Hold at slow, typical, fast
     - +0.088, +0.064, +0.002 ns
     - +0.099, +0.081, +0.039 ns
   * - Worst hold endpoint at fast
     - ``A_DIN[46]`` of the mode memory
     - ``g_set[1].parameters[12]/SCD`` from ``scan_in[4]``
   * - Worst port slack at slow: pixel input, ready, coefficients, reconstructed pixels, AXI in and out, ns
     - +2.623, +2.906, +2.820, +1.962, +0.998, +6.101
     - +2.623, +2.907, +2.821, +1.993, +0.997, +6.102
   * - Routed utilization (floorplan check)
     - 52.9%
     - 52.9% (829,384 um2)

The own checks on T12b's final database: the routed floorplan and scan check
passed, the four-state run passed (2,777 samples, no unknown control output),
and ``tests/check_handoff_sdc.sh`` passed. It read each of the six hand-off
files on its own and timed both modes at three corners under the project's
constraints and under the written files with the extraction of ``make views``:
all 36 figures agreed to 0.0000 ns (``runs/excerpts/t12b_handoff_sdc.txt``).
The scan shift simulation failed at first because the trial's build folder
held no chain list from placement; with B16's list, which belongs to the same
placement, all eight chains passed (4,860 flops). DRC passed in 2,964 s,
the kit's extra decks included, and printed "density was not checked", as
R15's did (``runs/excerpts/t12b_signoff.txt``).

T12b gives both margin targets of the release, setup at least +0.10 ns and
hold at least +0.03 ns at every corner, but on trial databases. Release 1.2
needs the same result from a clean checkout.
