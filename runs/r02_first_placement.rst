R02 First placement of the full design
======================================

The full design at five lanes was synthesized, floorplanned, given its power
grid and scan chains, and placed with ``make place`` (eight threads). Timing
is read at the slow corner with scan flops, clock gates, 5% derates and
250 ps setup uncertainty, with ideal clocks and placement parasitics. The
outline is derived from the synthesized area
(``reports/floorplan_derivation.txt``):

::

   standard cells, scan flops swapped: 51792 cells, 733763 um2
   core area: (733763 x 1.15 + 776689) / 0.53 = 3057579 um2
   core: 2472.00 x 1236.06 um (aspect 2.0, rows of 3.78 um)

The RTL one commit earlier placed at -1.870 ns WNS and -29.6 ns TNS. Every
failing endpoint was a pairwise cost comparison in ``mode_sel``, fed by a
path of about 40 cells from ``most_probable`` through the mode-bit cost, the
cost sum and a 13-bit comparison. The fix registers each lane's full cost
before the comparisons, using a spare cycle of the 12-cycle slot, so no port
timing moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - WNS, ns
     - -1.870
     - -0.151
   * - TNS, ns
     - -29.6
     - -0.639
   * - Failing endpoints
     - 44
     - 12
   * - Worst bank-to-read-register slack, ns
     - +0.111
     - +0.138
   * - Utilization, (cells + macros) / core
     - 
     - 51.3%

The worst path now starts at ``pix_in_data`` (3.0 ns input budget) and runs
through about 20 cells of the pairing decision into ``u_ingest.ready_q``. The
remaining failures are that path's neighbors in ``u_ingest`` and ``u_sched``
and single endpoints in the output formatters, all within 0.151 ns. Registering
the descriptor fields before the dependency decision is the next RTL fix.

All 384 bank-to-read-register paths meet, the worst by 0.138 ns
(``excerpts/r02_neighbor_read_paths.txt``). The 2:1 selects sit packed in
their channels under the bank pins and the 3:1 selects with the read
registers beside channel 1, so the worst bit has one buffered wire east and
one cell after it. The excerpt of the worst paths is in
``excerpts/r02_place_timing.txt``.

Not done in this run: clock tree, routing, extraction, hold at the fast
corner and sign-off. A trial clock tree on this database left 2.7 ns of skew
between the gated branches and the free flops, which is the next flow work.
