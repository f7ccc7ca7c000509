T10 Mode selector placed by its data flow
=========================================

R15's worst setup path runs from ``u_mode_sel.top_available`` through the
mode selector's select logic and the 9:1 prediction select to
``u_fwd_quant.residual[98]`` (+0.035 ns). In R15's picture the selector's
cells sit in the south-east below the cost lanes, and after global placement
of the same flow its comparison registers (``g_first``, ``g_two_pass``) lie at
x = 2,100 to 2,140 um, y = 136 to 186 um, while the drivers of
``chosen_prediction`` lie about 500 um away at x = 1,617 um, y = 453 um. The
trials below fence the decision logic between the registers that feed its
comparators and the drivers of ``chosen_prediction``, the centroids of which
the flow finds by query after a first placement. None of them landed.

All four ran the placement stage of the flow from the floorplan of B16, a
clean build of 040d593 (R15's flow) to routing made for this comparison, and
were judged at placement, on placement estimates with ideal clocks at the slow
corner, after the stage's own repair. The mode selector rows give the worst
slack of any path from ``top_available`` and from ``left_available``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Fence
     - WNS, ns
     - From ``top_available``, ns
     - From ``left_available``, ns
     - Placed utilization
   * - B16 (R15's flow)
     - none
     - -0.055 (``g_lane[4].cost[12]``)
     - +0.192
     - +0.060
     - 54.8%, pass
   * - T10a
     - the placer's own fence (region and group)
     - diverged
     - 
     - 
     - 
   * - T10b
     - 1,276 cells packed after a placement without timing, then all others placed again with timing
     - 0.000
     - +0.118
     - +0.150
     - 55.0% (777,403 um2), fail
   * - T10c
     - as T10b, comparators left free (220 cells)
     - -0.017
     - +0.016
     - +0.352
     - 55.3%, fail
   * - T10d
     - 1,257 cells packed after the stage's one placement, others legalized out
     - -0.753 (``g_lane[3].pair_sum[71]``)
     - -0.002
     - -0.136
     - 54.8%, pass

T10a gave the placer a region and a group for the decision logic. The
placer's region set-up counts the macros' area into the fence
(``Fixed instances area: 1061131.882 um^2`` against a region of 49,564 um2,
``Utilization: -2.382 %``), the fence's overflow stayed at 1.04 through every
iteration, and the stage stopped::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A second timing-driven placement started from a timing-driven first one
stopped earlier on a buffer that the first had added
(``[CRITICAL RSZ-2008] buffering pin fanout10021/X: wire step options empty``),
so T10b and T10c place once without timing to find the centroids, pack the
group into its square, hold it, and place every other cell again from scratch
with timing. In T10b the worst path of the stage met, but the second
placement's buffering added 607 buffers (6,353 against 5,746), and the floorplan
check read 55.0% against its limit of 55% (53% with two points of tolerance).
The new placement also put an inverter on a pair select register's net west
of the channel's 2:1 selects, which the stage's select driver step refused
("lies in no channel"); T10b ran with that step counting such a load at the
strip's nearest end. Leaving the comparators free (T10c) added more area,
not less, and made the path from ``top_available`` worse.

T10d kept the stage's one placement, which passes the floorplan check, and
moved only the group into a square packed at 70%. The lane adders that had
been there were legalized out of the fence, and their sums missed by up to
0.753 ns, while the paths from the selector's registers got no better.

Only T10b improved the selector's paths, and it fails the floorplan check.
The closing run therefore ran without a fence. The path was mended in the
ECO instead: with setup repair aiming at +0.12 ns, the weak-driver step of the
first round now reaches the sg13g2_nand4_1 that drives ``chosen_prediction[44]``
(1.646 ns of slew) and buffers it, and ``residual[98]`` reads +0.475 ns after
the ECO of trial T11 (``r17_closure.rst``).
