R06 First full run to GDS and sign-off
======================================

R06 is the first run of every stage and of the whole sign-off, on the frozen
RTL (099fd4a) with the flow of commit 8286482. It started from the R05
fenced placement, and each later stage was rerun from its saved database when
its own script changed, by content hash. All stages ran with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, s
     - Result
   * - Clock tree
     - 378
     - WNS -0.074 ns, hold +0.030 ns, placement parasitics
   * - Routing
     - 2,018
     - No global overflow, 0 detailed-routing violations, 3.78 m of wire, 366,349 vias, 28 nets over the antenna ratio
   * - ECO
     - 962
     - 208 cells new or resized, 0 routing violations, 49 nets over the antenna ratio
   * - Finish
     - 179
     - GDS, DEF, netlist, LEF, SPEF

The ECO read the routing stage's extracted parasitics, repaired slew,
capacitance, setup and hold, legalized the new cells around the others held
in place, and routed the torn nets again. Two earlier ECO runs stopped in
legalization (``DPL-0036``): the first placed repair buffers over the banks
with the legalizer's default reach, the second added antenna diodes with
every other cell held, and eleven diodes next to the bank pins found no site.
The ECO now legalizes with the placement stage's reach and adds no diodes.

Sign-off
--------

``signoff run signoff/zunyite_imd.toml -j 8 --record`` took about an hour,
most of it in DRC (3,357 s), and ended with SIGNOFF FAIL: 24 checks passed, four failed, and
the three goals are open (``excerpts/r06_signoff.txt``).
The function, logic, layout and deck checks pass: the bench on the RTL and on
both netlists (gatesim, from random starts and all ones), coverage (100%
lines and branches), mutants, equivalence with the synthesized netlist, RTL
against the final netlist, structure, crossings, placement, grid, macros,
power, static IR drop (0.089%), routing, DRC and LVS. These failed:

::

   FAIL  slack    setup/func/slow_1p08V_125C: -3.4426 ns (at least 0),
                  u_ingest.closing_q$_DFF_PN0_/Q to u_nbr_store.u_bank3.u_macro/A_WEN;
                  65 of 10449 endpoints miss
                  hold/func/fast_1p32V_m40C: -0.043716 ns, u_nbr_store.bank_din_q[42]$_DFF_P_/Q
                  to u_block_path.u_pred_gen.g_set[1].g_group[2].top_pixels[11]$_DFF_P_/SCD;
                  5 of 10443 endpoints miss
   FAIL  electrical slew/func/slow_1p08V_125C: 275 pins over; worst u_nbr_store.u_bank1.u_macro/A_DIN[43]
                  2.699 ns (at most 0.5952)
                  capacitance/func/slow_1p08V_125C: 69 pins over; worst
                  u_nbr_store.u_ctx_mem.u_macro/A_DOUT[24] 242 fF (at most 64)
                  fanout/func/slow_1p08V_125C: 12 pins over; worst
                  clkbuf_0_u_block_path.u_fwd_quant.level_clk/X 32 (at most 8)
   FAIL  clocks   slew/func/typ_1p20V_25C: 299.51 ps (at most 150), 9 of 4829 pins over
   FAIL  antenna  49 nets break an antenna rule, worst ratio 272.63 (at most 200)
   FAIL  electrical port_buffers: 196 ports meet logic with no buffer or pad between

Every miss now stands in ``signoff/pending`` with its figure. The run itself
read the earlier list, which held only the three goals. The four failed
checks and the goals were run again on the same layout with the new list
(``--only antenna,slack,clocks,electrical,goals``), and each of them reads
OPEN.

Causes
------

The setup misses are all at the banks' address and write-enable pins. Since
8e6571c the select at the memory pins that picks a read or a staged write is
driven by ``u_ingest.closing_q``, which sits in the pixel-port fence on the
west edge. Its net fans out to every bank pair along the three channels, and
the ECO's repair buffers on it were sized on estimated wires. The extracted
wires gave 1.8 ns of slew at ``A_WEN`` of bank 3, and the SRAM's setup time
grows with the slew to 2.34 ns. The same wires explain most slew misses at
``A_DIN`` (the write data shared by each pair). The context memory's outputs
drive their wires to the read registers without a buffer at the pin, so they
see 242 fF against a limit of 64 fF. The fanout misses are the first buffers
of gated clock trees, which the tree builder gives 32 sinks. The hold misses
are scan paths of 0.04 ns.

The flow's estimates hid all of this until extraction: the clock-tree stage
read -0.074 ns, and the ECO read -0.130 ns after repair on the routing
stage's parasitics, which it annotated for the slow corner only.

The project's own checks on the routed database: the scan shift simulation
passes on all eight chains (230,627 bits on chain 7), and the floorplan check
finds utilization 52.8% against 53%, every macro, halo, mouth, pin and the
read box in place, but 59 of 699 cells of the 2:1 select paths outside their
channels. Its routing-layer test stopped on an unknown method the first time
it met routed wires. It now reads each wire with a decoder, and it fails as it
should on a placed copy that has a signal wire on TopMetal1
(``tests/cases/odb_topmetal1_signal.tcl``).

Second ECO round (R07)
----------------------

A second ECO round was run by hand on the R06 layout, with the flow's own
extraction of the final wires read for both corners and 20% slew and
capacitance margins for the repair (the settings that the flow now uses). It
was not signed off. It took WNS from -2.772 ns to -1.948 ns and TNS from
-18.94 ns to -17.99 ns in the flow's extraction, with hold at -0.125 ns, so
repair alone does not close the bank pins. The next round needs the pin
select's start flag repeated beside each channel, buffers at the context
memory's outputs, and the gated clock trees split to a fanout of eight.
