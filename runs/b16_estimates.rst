B16 Estimates before detailed routing
=====================================

B16 is a clean build of 040d593, R15's flow, to routing. Its extraction after
detailed routing reads R15's figures: setup -0.227 ns at the slow corner and
hold -0.291 ns. The routing stage had repaired on global-route estimates and
read -0.050 ns there, so the first ECO round starts 0.18 ns of setup away from
the estimate that the routing stage closed to.

The 20 worst setup paths at the slow corner and the 10 worst hold endpoints at
the fast corner were timed on three views of B16: placement estimates on the
clock-tree database, global-route estimates on the routed database routed
globally again as the routing stage does, and the extraction after detailed
routing (``runs/excerpts/b16_estimates.txt``). About 8,800 nets were compared
by layer, length and capacitance. The analysis ran in separate OpenROAD
sessions with the flow's own estimate settings; its scripts are not part of
the repository.

.. list-table:: Estimate minus extraction, mean and largest over the 20 setup paths, ns
   :header-rows: 1

   * - View
     - Slack, mean
     - Slack, largest
     - Launch clock, mean
     - Capture clock, mean
   * - Placement
     - +0.219
     - 0.546
     - +0.309
     - +0.329
   * - Global route
     - +0.051
     - 0.375
     - +0.258
     - +0.265
   * - Global route, layer capacitance refitted
     - +0.067
     - 0.322
     - +0.259
     - +0.253

Twelve of the 20 paths come within 0.1 ns of their extracted slack on global
routes. What the estimate misses, by cause:

* Per-layer resistance and capacitance are right on average. The extraction
  gives 0.438 to 0.441 ohm/um on Metal2 to Metal5 and 20 ohm per via, the
  flow's values, and capacitance per routed um within 13% of them (Metal2
  0.150, Metal3 0.194, Metal4 0.168, Metal5 0.214 fF/um at slow).
* Global routes are 25% longer than the routed wires, and about 65% longer
  on nets under 50 um, so short nets are estimated heavy (0.62 of the
  estimated capacitance extracted) and long nets about right (1.03 over
  500 um).
* Clock arrival is estimated 0.26 to 0.29 ns late on global routes. For
  register-to-register setup the launch and capture errors cancel to within
  0.03 ns, but not on port paths (hold at the coefficient outputs: launch
  +0.097 ns, capture +0.054 ns).
* The worst path carries the largest single error. ``chosen_prediction[44]``
  is driven by the kit's only NAND4 (sg13g2_nand4_1): 59.7 fF on its global
  route and 88.2 fF extracted, 73.6 fF of it coupling, for 1.65 ns of slew and
  1.37 ns of delay. That one stage accounts for most of the +0.24 to +0.375 ns
  error on the first two paths.

A refit of the four layer capacitances to this extraction (the third row)
does not bring the paths within 0.1 ns, since slack moves about 0.3 ns for 10%
of capacitance while the errors spread from -0.16 to +0.375 ns by net. The
refit was therefore not adopted.

The misses are per net: a weak driver on a heavily coupled wire, and short
nets that global routing lengthens. The ECO now reaches the first kind, since
setup repair aims at +0.12 ns and its weak-driver step buffers every driver
with more than 1.0 ns of slew on a path short of that margin: on B16's routes
the first round buffered the NAND4 and ended at +0.075 ns extracted, against
R15's -0.022 ns (trial T11, ``t12_last_eco_round.rst``). The first round
still starts 0.30 ns from its end. Buffering such drivers in the routing
stage, before detailed routing, was not tried. Nor were the clock-net
estimate and the nets that repair adds or resizes in the routing stage.
