R05 Registered pixel port, fence and global routing
===================================================

After R04 most failing endpoints started at ``pix_in_valid`` and
``pix_in_data``. The pixel pins sit on the west edge and face the bank column
(x = 111 to 885 um), and global placement put the ingest east of the column,
its cells centred near x = 1,800 um. Each port path then crossed about 1.8 mm
of die after its 3.0 ns input budget, and ran through the candidate checks
into ``u_ingest.ready_q`` and the scheduler's start.

Three RTL changes took the decisions off the port. The first neighbor reads
of a pair are offered from registered state and picked at the memory pins by
the registered start (d241658). The ingest registers the beat, and only the
pair-closing decision, the window and ``pix_in_ready`` are formed at the port
(8e6571c). The forward quantizer registers its Booth codes with the
coefficients, so that the multiplier starts from registers (099fd4a). The
cells between the pixel port and its first registers were counted on the
synthesized netlist by tracing from the ports:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area, um2
   * - d241658
     - 639
     - 403
     - 27,983
   * - 8e6571c
     - 53
     - 37
     - 2,504

The placement stage now moves these cells, 59 after timing-driven placement
(2,651 um2), into a fence between the west edge and the column, level with
the pins (x = 11.5 to 91.2 um, y = 567.0 to 688.0 um). The first trial made the
fence before global placement, and the placer's timing-driven repair then
crashed (``RSZ-2008``). The second moved the cells after global placement,
and the legalizer could not place some of them (``DPL-0017``) because the
fence did not end on a row edge. The fence now ends on a row edge and holds
no other cells.

Timing at the slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS, ns
     - Hold, ns
     - Worst pixel port path, ns
     - Worst bank read, ns
   * - R04
     - 3bbce7c
     - clock tree
     - -0.635
     - +0.039
     - -0.6 (``pix_in_valid``)
     - +0.039
   * - R05, no fence
     - 8e6571c
     - placement
     - +0.021
     - 
     - +0.977
     - +0.308
   * - R05, no fence
     - 8e6571c
     - clock tree
     - -0.265
     - +0.029
     - 
     - 
   * - R05, fence
     - 099fd4a
     - placement
     - +0.049
     - 
     - 
     - +0.313
   * - R05, fence
     - 099fd4a
     - clock tree
     - -0.073
     - +0.030
     - +2.327
     - 

After the clock tree without the Booth-code change, the worst path ran from
the slot counter through the code select into the multiplier of
``u_fwd_quant`` (-0.265 ns, 28 levels). With it, three endpoints miss by up to
0.073 ns (``u_nbr_store.bank_enable_q[4]``, ``u_pred_gen.value``), for the
ECO. The synchronized reset is now a timed path: its recovery at the farthest
counter in ``u_axi_regs`` has 1.74 ns of slack.

Global routing
--------------

With the stock adjustments (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5) 20
gcells overflowed by one or two tracks, all at the two mouths of channel 1
(x = 108 to 129 and 878 to 893 um, y = 518 to 597 um). Channel 1 carries the
middle pair's 2:1 select outputs, its write data and addresses, and the
banks' shared clock. Antenna repair then rerouted with that congestion and
stopped:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A region adjustment of Metal3 over the channels was tried first and made it
worse (593 overflows across the column's edges), so it was dropped. With
Metal3 at 0.4 everywhere the placement without the fence routed globally
without overflow. The fenced placement of 099fd4a still left 9 overflows at
channel 1's east mouth, and 7 with Metal3 at 0.3. Antenna repair then could
not place two diodes (``DPL-0036``). Both diodes sat on wires from tie cells
to pins of bank 3, and the tie cells lay west and east of the column:

::

   ANTENNA_107 at 459.69 541.28
     u_nbr_store.u_bank3.u_macro_4473 sg13g2_tiehi 89.28 532.98
   ANTENNA_108 at 670.89 541.28
     u_nbr_store.u_bank3.u_macro_4488 sg13g2_tiehi 1000.32 559.44

1,440 tie cells drive SRAM pins (bit masks, test inputs and ``A_DLY``). The
placement stage now moves every tie cell that drives pins of one macro into
the channel that the pins face. Their wires no longer pass the mouths, and
global routing has no overflow (Metal3 at 0.3). Antenna repair then inserted
186, 27, 8, 7 and 7 diodes in five rounds, and 28 nets still broke the rule
after detailed routing, which took 2,018 s for the whole stage.
