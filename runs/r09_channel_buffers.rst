R09-R11 Buffers in the channels, port buffers and clock-tree repairs
====================================================================

R08 left three kinds of miss after routing, each traced to the layout rather
than the logic:

* The nets into the bank pins were buffered at the channel mouths, and their
  wires ran up to 780 um along the channels. The routed wires carry about three
  times the capacitance that placement estimates (87 fF after the tree, 261 fF
  after routing on the address net of bank 0), so the pins saw up to 2.2 ns of
  slew and the SRAMs' setup time grew with it.
* The tree builder left 32 leaf buffers on the first buffer behind some clock
  gates, one leaf buffer drove registers 650 um away, and the pixel-port fence
  at the far west end of the tree was clocked 0.51 ns after the mean.
* No port had a buffer, the context memory drove its wires to the read
  registers unbuffered, and the ECO added no antenna diodes.

Changes, run by run
-------------------

R09 put an sg13g2_buf_4 above the pins in each channel for every net into a
channel's macros, an sg13g2_buf_8 in the context channel for each context
memory output, an sg13g2_buf_4 at every port, split every clock net to a
fanout of eight, added diodes after each detailed routing, and took the setup
paths of ``scan_en`` out of the flow's scan constraints. Those paths are held
constant by case analysis in both sign-off modes, and before the change the
ECO spent its passes on a 7.5 ns ``scan_en`` tree (-1.18 ns on ``SCE`` pins).

R10 added the rest of the clock changes: the pixel port's leaf buffers are hung
from a tap that meets the mean arrival, leaves with registers more than 200 um
away are split, and each bank pair gets its own clock buffer in its channel.
In R09 one buffer for all six banks, whose net ran around the column to the
three channels, clocked the banks at 2.741 ns against 2.290 ns at the read
registers, where 0.3 ns before them was set, with 0.47 ns of slew. Two trial
runs of R10 stopped in the routing stage's antenna repair, where diodes beside
the read box found no legal site (``DPL-0036``). The flow now removes the
diodes of such a round and leaves the nets to the next one.

R11 adds delay cells ahead of early clock gates. In R09 the lane and quantizer
gates clocked their registers 0.27-0.34 ns before the mean, and the lanes'
sums missed by up to 0.60 ns in sign-off's timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Scope
     - Setup, ns
     - Hold, ns
     - Electrical misses (slow, func)
     - Clocks
     - Antenna nets
   * - R08
     - whole sign-off
     - -1.841
     - -0.118
     - 285 slew, 49 capacitance, 12 fanout, 195 ports
     - port skew 0.514 ns, slew 336 ps
     - 60
   * - R09
     - slack, clocks, electrical, antenna
     - -0.597
     - -0.048
     - 4 slew, 5 capacitance
     - port skew 0.730 ns, slew 196 ps
     - 0
   * - R10
     - whole sign-off
     - -0.898
     - met
     - 21 slew, 2 capacitance
     - met
     - 0

R09 and R10 ran through every stage with 7 and 8 threads, from a copy of the
working tree, and with make restarting stages by content hash. Routing took
3,508 s in R09 and 2,344 s in R10 (1,699 s in R08), since each round of diodes
after detailed routing costs a pass of the router. Neither left a routing
violation or global overflow. R11 stopped in routing and was not signed off:
its tree, with 18 delay cells ahead of early gates, read -0.121 ns against
-0.179 ns in R10, but the diodes beside the read box found no site in the
routing stage, and the trial step that removed them left cells overlapping
(``DPL-0033``) and then, after detailed routing, open nets (``DRT-0206``).
Neither that step nor the gate delays are in the flow.

R10 ran the whole sign-off (``excerpts/r10_signoff.txt``) and the project's
scan shift simulation and floorplan check on its routed database, but not the
hand-off views. The verdict was SIGNOFF FAIL with 23 checks passed. The clock,
hold, antenna, fanout and port-buffer items all meet their limits: the clock,
antenna and slack checks failed on R08's pending rows that had nothing left to
cover, and the record check on the setup figure recorded from R08. Those rows
were removed, and the failed checks were run again on the same layout with
``--record`` (``--only slack,clocks,antenna,electrical,goals,record``): antenna
and clocks passed, and slack, electrical and the goals read OPEN.

::

   OPEN  slack       setup/func/slow_1p08V_125C: -0.8983 ns, u_nbr_store.bank_data_lower_q$_DFF_P_/Q
                     to u_nbr_store.bank_rd_q[6]$_DFF_P_/D; 35 of 10449 endpoints miss, by 10.15 ns in all
   OPEN  electrical  slew/func/slow_1p08V_125C: 21 pins over; worst u_nbr_store.u_ctx_mem.u_macro/A_DIN[40]
                     1.535 ns (at most 0.5952)
                     capacitance/func/slow_1p08V_125C: 2 pins over; worst place21229/X 315.9 fF (at most 300)
   PASS  ir          drop/VDD 0.0815 % (at most 2.5)

The worst setup paths start at ``u_nbr_store.bank_data_lower_q``, the
registered bank select that drives the 2:1 selects of all three channels.
Repair at placement buffered that net with a chain of sg13g2_buf_1 cells,
sized for estimated wires, and after routing the chain took 4.7 ns. The next
step gives that net a buffer in each channel, as the macro inputs now have.
The write-data pins of the context memory and of the mode memory, which has no
channel buffers, see up to 1.5 ns of slew. The scan shift simulation passed
on all eight chains, and the floorplan check passed every target with 53.1%
utilization.

The floorplan check's select count had counted antenna diodes on the channel
outputs as select cells: all 61 cells that it found outside their channels in
R09, and all 59 in R08, were diodes. The read cone now leaves diodes out, and
the check passes on R09 and R10.
