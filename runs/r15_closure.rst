R15 Clean run of the ECO change
===============================

R15 is ``make signoff RECORD=--record`` from a clean checkout of ef8d775 with
an empty build folder and 8 threads. Its flow is that of 97fddab: the ECO
times the nets that it changes on placement estimates and buffers drivers with
more than 1.0 ns of slew on paths that are still short (``r14_closure.rst``,
"Changes"). The pending list was empty, since sign-off fails a pending row
with nothing under it and trial T9 had met setup with this flow.

Results
-------

The run took 14,410 s (240 minutes) from the SRAM release to the end of
the project's own checks. Stage times: synthesis 96 s, floorplan 29 s,
placement 505 s, clock trees 1,041 s, routing 4,334 s, first ECO round
2,956 s, second round 935 s, finishing 306 s, and 70 minutes for the
views, the sign-off (DRC 3,747 s) and the own checks. Synthesis and placement
shared the machine with a CI run; the routing stage's extra time against
R14 (3,558 s) came with the same result and was not analysed.

Every database repeated an earlier one bit for bit (compared by MD5 checksum
of the files): the netlist and the floorplan, placement, clock-tree and
routing databases equal R14's, and both ECO rounds' databases and the final
database equal trial T9's. The figures below are therefore T9's, now from a
clean checkout.

Worst slack at the slow corner (setup) and the worst corner (hold), on the
flow's estimates and then its own extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - R14 setup, ns
     - R15 setup, ns
     - R15 hold, ns
   * - Extracted after detailed routing
     - -0.227
     - -0.227
     - -0.291
   * - First round's estimate after setup repair
     - 
     - +0.023
     - 
   * - Extracted after the first ECO round
     - -0.079
     - -0.022
     - -0.002
   * - Second round's estimate after setup repair
     - +0.026
     - +0.025
     - 
   * - Extracted after the second round
     - -0.032
     - +0.035
     - +0.002

With placement estimates for the nets that it changes, the first round's
setup repair ended at +0.023 ns, and neither round found a driver with more
than 1.0 ns of slew on a path that was still short, so the weak-driver step
added no buffer in R15. The first round changed 243 cells, the second 10,
among them one hold buffer.

Sign-off
--------

The verdict was SIGNOFF PASS with 28 checks passed
(``runs/excerpts/r15_signoff.txt``)::

   SIGNOFF PASS zunyite_imd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a checkout outside the project's own
tree; the release run below compares it. Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - Setup WNS at slow
     - -0.032 ns, 1 of 10,516 endpoints
     - +0.035 ns, ``u_mode_sel.top_available`` to ``u_fwd_quant.residual[98]``
   * - Hold at slow, typical, fast
     - +0.107, +0.069, +0.033 ns
     - +0.088, +0.064, +0.002 ns; the fast one at ``A_DIN[46]`` of the mode
       memory from ``u_nbr_store.mode_din_q[6]``
   * - Capacitance, worst
     - 294 fF
     - 294 fF (limit 300), ``u_nbr_store.bank_rd_q[1]``
   * - Slew, worst at slow
     - 0.401 ns
     - 0.401 ns at ``A_DIN[14]`` of the input buffer (limit 0.595)
   * - Clock slew, port skew of ``clk``
     - 119.5 ps, 0.457 ns
     - 119.5 ps, 0.456 ns
   * - IR drop, VDD and VSS
     - 0.083%, 0.057%
     - 0.083% (0.995 mV), 0.057%
   * - Workload power at typical
     - 21.17 mW
     - 21.17 mW
   * - Cell area
     - 828,947 um2
     - 829,264 um2
   * - Routed floorplan check
     - pass
     - pass, 52.9% against 53%, 0 of 128 read cells outside the read box

DRC (862 rules), LVS (172,571 instances, 58,073 nets, 288 ports, the SRAMs as
the kit's black boxes), antenna, equivalence, gate-level simulation, coverage
(794 of 794 lines, 269 of 269 branches), mutants (27 of 30, 17 of 20 in
control) and the four goals (192 cycles a macroblock, pair latency 526, loop
18, die 3,121,311 um2) pass.

The project's own checks in the same run all pass: the scan shift simulation
(8 chains, 4,860 flops), the four-state run (2,777 samples, no unknown
control output) and the routed floorplan check.

Port slack at the slow corner, from the run's timing tables (the worst bit of
each interface):

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - R15 slack, ns
   * - West pixel stream, inputs
     - 3.0 ns
     - +2.623 (``pix_in_data``)
   * - ``pix_in_ready``
     - 3.0 ns
     - +2.906
   * - East coefficient stream
     - 3.0 ns
     - +2.820 (``coef_out_coded``)
   * - East reconstructed-pixel stream
     - 3.8 ns
     - +1.962 (``recon_out_data``)
   * - AXI4-Lite inputs and outputs
     - 7.5 ns
     - +0.998 (``s_axi_araddr``), +6.101 (``s_axi_rdata``)

The routing stage
-----------------

R14's routing stage took 814 s longer than R13's, and R15's repeated R14's
work. The logs show why: after the second detailed route, R13's antenna check
found no net over the ratio, while R14's found one (``ANT-0002``), so the stage
repaired it and routed a third time, which took about 12 minutes. The held
read box changed the routing (``r14_closure.rst``), and that one net with it.

Release run
-----------

``signoff run signoff/zunyite_imd.toml --release`` then ran in the project's
own tree at e002b30, which holds R15's recorded figures, on R15's build
folder (1,345 s). It ended SIGNOFF PASS with 30 checks passed
(``runs/excerpts/r15_release.txt``): the lock check (the locked limits equal
the project's copy) and the record check (18 items, R15's figures) passed
besides the 28 of R15. Its DRC check left out the kit's extra rules, as it
does for a release of over 10,000 cells, and ran 590 rules clean in 1,331 s;
R15's sign-off had run 862 rules clean. Release 1.1 is tagged on the commit
that adds this record.

Open
----

* Hold is thin: +0.002 ns at ``A_DIN[46]`` of the mode memory at the fast
  corner. The ECO's hold repair counts placement estimates on nets that it
  tries a move on, where the routed wire is lighter, so its 0.04 ns margin did
  not hold there (``r14_closure.rst``, "Hold in the second round"). Any change
  that moves the routing can turn this into a miss.
* The core grid has no Metal5 straps over the standard cells, as the
  specification explains.
* Layer density was not checked: sign-off judges the kit's density rules only
  after fill, and the block has no metal or active fill (both runs print
  "density was not checked").
