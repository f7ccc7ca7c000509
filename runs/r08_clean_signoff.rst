R08 Sign-off from a clean checkout
==================================

R08 is the first ``make signoff`` run in one go: a fresh clone of commit
75cf63e (RTL 099fd4a), an empty build folder, 8 threads, and
``make signoff RECORD=--record``. It rebuilt the SRAM release, synthesis,
floorplan, placement, clock trees, routing, the ECO, GDS and the hand-off
views, then ran the whole sign-off and the project's own checks. It took
123.5 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, s
     - Result
   * - Synthesis
     - 74
     - 47,163 cells
   * - Floorplan and placement
     - 15 + 258
     - WNS +0.021 ns on placement parasitics
   * - Clock tree
     - 321
     - WNS -0.074 ns, hold +0.030 ns
   * - Routing
     - 1,699
     - No global overflow, 0 routing violations, 3.78 m of wire, 28 nets over the antenna ratio
   * - ECO
     - 1,088
     - 292 cells new, resized or moved, 0 routing violations, 60 nets over the antenna ratio
   * - Finish
     - 259
     - GDS, DEF, netlist, LEF, SPEF; WNS -1.303 ns in the flow's extraction
   * - Views and sign-off
     - about 3,700
     - SIGNOFF FAIL, DRC 3,378 s of it

Sign-off
--------

The verdict was SIGNOFF FAIL with 23 checks passed
(``excerpts/r08_signoff.txt``). Antenna, slack, electrical and the goals read
OPEN, because their misses were already listed. The clock check failed on an
item that R06 had passed: the pixel-port registers were clocked 0.514 ns after
the mean, against a window of 0.5 ns.

::

   FAIL  clocks   port_skew/func/slow_1p08V_125C/clk: 0.51418 ns (at most 0.5),
                  u_ingest.window_q$_DFF_PN1_/CLK at 3.006, mean 2.492; 4 of 173 port registers over
   OPEN  slack    setup/func/slow_1p08V_125C: -1.8405 ns, u_ingest.closing_q$_DFF_PN0_/Q to
                  u_nbr_store.u_bank2.u_macro/A_ADDR[5]; 79 of 10449 endpoints miss
                  hold/func/fast_1p32V_m40C: -0.11796 ns, u_nbr_store.bank_din_q[61]$_DFF_P_/Q to
                  u_nbr_store.u_bank0.u_macro/A_DIN[61]

The project's own checks ran after the sign-off. The scan shift simulation
passed on all eight chains, the four-state run passed, and the floorplan check
of the routed database failed only on the select cells, as in R06 (59 of 699
outside their channels). The port-skew miss now has its own row in
``signoff/pending``, and the failed checks were run again on this layout with
that list (``--only clocks,slack,electrical,antenna,goals``).

R08 does not repeat R06 exactly. R06 restarted stages from saved databases as
their scripts changed, and its ECO started from a different routed database,
so setup (-1.84 against -3.44 ns), hold and the antenna count differ, while
every cause is the same.

Causes and next step
--------------------

The routed wires of the bank channels carry three times the capacitance that
placement estimates: the address net of bank 0 read 87 fF after the tree and
261 fF after routing, and its pin slew grew from 0.38 to 1.1 ns. A net into
the column is driven from the channel mouth along the whole channel, and repair
at the ECO cannot reach the pins from there. The next flow drives every macro
input of a channel from a buffer placed above its pins, drives the context
memory's outputs from buffers in its channel, buffers every port, splits clock
nets to a fanout of eight, hangs the pixel port's leaf clock buffers at the
mean arrival, and adds diodes after detailed routing.
