R04 Clock trees
===============

The trees were built on the R03 placement (3bbce7c, -0.203 ns with ideal
clocks) with ``make cts``. Timing is read at the slow corner unless noted,
with placement parasitics, 5% derates and 250 ps setup uncertainty. Latency
is the late arrival at each register or SRAM clock pin at the slow corner.

The trial tree clocked ``clk`` registers from 1.15 to 3.86 ns (the minimum and
maximum of report_clock_latency). The tree builder counts the 115 clock gates
as macro sinks, like the SRAM clock pins, and clustered them in groups of four across up to 1569 um, so that the gate inputs
arrived late and far apart. The gate clusters are now limited to eight within
150 um (``-macro_clustering_size``, ``-macro_clustering_max_diameter``). The
tree builder then balances the gated branches against the free flops itself,
with 78 delay buffers. A buffer distance of 300 um in place of 100 um took the
mean insertion delay from 3.4 to 2.6 ns in trials on the R02 placement.

The SRAM clock pins are taken off ``clk`` before the tree is built and hung on
the free flops' tree (``clk_regs``) afterwards. The six banks share one
sg13g2_buf_16 in channel 1, whose net runs up the column past every bank pin,
and the other three SRAMs get an sg13g2_buf_8 each in the channel that their
pins face. The tap is the tree net whose arrival comes closest to the target,
and it is corrected from the measured buffer delay. The banks are aimed 0.3 ns
ahead of the mean of their 64 read registers, and the other SRAMs at the mean
of ``clk``. ``axi_clk`` gets delay cells ahead of its tree until its mean
arrival matches that of ``clk``.

::

   clock: clk mean 2.833 ns, 64 bank read registers 2.852 ns
   clock: u_nbr_store.u_bank0.u_macro/A_CLK at 2.598 ns for 2.552, from clknet_2_0_0_clk_regs
   clock: u_nbr_store.u_bank3.u_macro/A_CLK at 2.577 ns for 2.552, from clknet_2_0_0_clk_regs
   clock: axi_clk mean 2.843 ns against clk 2.833 ns after 7 delay cells

Two runs failed before that. In the first, each SRAM buffer was put on its pin,
inside the macro. Legalization moved the bank buffers up to 400 um west out of
the column, and all six hung on one trunk net (0.47 pF), so that the banks were
clocked at 2.9 to 3.3 ns instead of 2.5. On a reload, the read paths failed by
up to 0.61 ns and the bank inputs' hold by 0.49 ns. The shared buffer in
channel 1 cured that. The second run still built the tree with Metal4 clock
wires (0.63 ohm/um), while every later stage estimates clock wires with the
flow's figures (2.49 ohm/um). Reloaded, it missed hold by 0.205 ns at scan
inputs in ``u_nbr_store``. The third run keeps the flow's estimate throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` latency, ns
     - ``axi_clk`` latency, ns
     - Bank clocks, ns
     - WNS, ns
     - TNS, ns
     - Hold, ns
     - Tree cells
   * - Trial
     - 1.15-3.86
     - 0.46-1.22
     - on the gate tree
     - -1.996
     - -2183.5
     - +0.015
     - 
   * - 1, buffers on the pins
     - 2.33-3.57
     - 2.71-3.02
     - 2.91-3.31
     - -0.268 (-0.61 reloaded)
     - -1.3 (-30.8 reloaded)
     - +0.008 (-0.49 reloaded)
     - 1,412
   * - 2, shared bank buffer
     - 2.33-3.33
     - 2.71-3.02
     - 2.48-2.50
     - -0.354 (-0.51 reloaded)
     - -4.9 (-12.7 reloaded)
     - +0.036 (-0.205 reloaded)
     - 1,406
   * - 3, flow clock wires
     - 2.33-3.38
     - 2.81-3.12
     - 2.57-2.60
     - -0.656
     - -23.2
     - +0.039
     - 1,406
   * - 4, leaf nets split
     - 2.33-3.43
     - 2.81-3.12
     - 2.57-2.60
     - -0.635
     - -19.0
     - +0.039
     - 1,443

Latencies of runs 1 and 2 are from the reload. The reload reads the SDC before
the parasitics, so its port paths are referred to a slightly different pin, and
its figures for them are only indicative. Slacks are the stage's own, at both
corners.

Reloaded, run 3 had 104 register clock pins above 150 ps of slew at the slow
corner, the worst 0.61 ns at ``u_nbr_store.bank_din_q[21]``. The tree builder
stops dividing a gated branch at eight sinks however far apart they are, and
``clkbuf_4_4__f_u_nbr_store.bank_din_clk`` drove six registers over 0.25 pF of
wire along the column. Run 4 splits each register leaf net that has a pin above
0.2 ns into groups within 100 um, each behind an sg13g2_buf_4 (37 buffers). The
worst register clock slew at the slow corner is then 0.21 ns
(``u_ingest.buffer_data_q[16]``).

In run 4, 95% of the ``clk`` registers lie between 2.64 and 3.01 ns. The tree
has 1,317 tree buffers, 78 delay buffers, 37 leaf buffers, 4 SRAM buffers and
7 ``axi_clk`` delay cells, and hold repair added 628 buffers. Standard-cell
area is 843,368 um2.

Every bank read path meets, the worst by 0.039 ns (bank 4), with the bank
clocks 0.25 to 0.28 ns ahead of the read registers. The bank inputs keep at
least 3.80 ns of setup slack and 0.053 ns of hold slack at the fast corner.

In run 3, 43 of the 49 failing endpoints start at ports, and the worst run from
``pix_in_valid`` into ``u_ingest`` and ``u_nbr_store.bank_enable_q``. Port
budgets count from the mean arrival of 2.83 ns, so each input path pays 5% of
the late reference latency and 5% of the early capture latency, about 0.28 ns,
and more where the capture flop is clocked below the mean. The six
register-to-register failures are within 0.042 ns.

Liberty's slew limits still fail at bank write-data pins (``A_DIN[32]`` at
1.26 ns against 0.60), as after placement, and now also at the enables of
three gates in ``u_nbr_store`` (up to 3.96 ns against 2.51). The clock tree
stage runs no repair_design.

The widest spread comes from three gates in ``u_nbr_store`` whose registers sit
along the whole bank column: the bank-low registers are clocked at 2.33 to
2.50 ns, the corner registers at 3.11 ns and the bank write-data registers at
2.59 to 3.26 ns. One gate for each bank pair would shorten those branches, and
with them the delay that the tree builder adds to every other branch. That
also lowers the insertion delay, which is what the port paths pay for.

Routing was started from run 3, before the leaf nets were split. Global
routing took 9 min 25 s and left 15 overflows (3 on Metal3, 1 on Metal4, 11 on
Metal5) at 33% usage, all at the mouths of the bank column's channels
(x 108-115 um and 885-893 um) and in the context channel. Without
``-allow_congestion`` the stage stops there (GRT-0116), so the route stage now
passes it and leaves them to the detailed router. The second attempt then
stopped in antenna repair: 267 violations, 130 jumpers on 111 nets, and 6 of the
diodes for the 159 that remained could not be legalized (DPL-0036,
``ANTENNA_153`` to ``ANTENNA_160``). Detailed routing was not reached.

Not checked: clock-pin slew at the typical corner, run 4's tree through
routing, extracted parasitics and sign-off.
