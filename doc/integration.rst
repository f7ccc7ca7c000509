Integration notes
=================

``zunyite_imd`` is a flat hardened block with nine SRAM macros inside. You
place it with its pixel input on the west edge facing the ingest block, its
two output streams on the east edge, and its configuration, clock, reset and
scan pins on the north edge. The ports and registers are in
:doc:`interface`.

Clocks
------

Drive ``clk`` from the chip PLL at 133 MHz or less (7.5 ns is timed). Drive
``axi_clk`` from a divide-by-two of the same clock whose rising edges are
aligned with ``clk``'s. The block times the two clocks as synchronous and has
no synchronizer between them. Keep the skew between the ``clk`` and
``axi_clk`` pins of the block within 0.10 ns, early or late, including the
divider's delay. The block's constraints already count that 0.10 ns in the
uncertainty of the paths between the two clocks (0.35 ns setup, 0.15 ns hold),
so a larger skew is not covered by its sign-off.

In test mode the chip must bypass its divider, so that both clocks reach the
block at the scan shift rate of 25 MHz (40 ns). The block's shift constraints
assume exactly that. A divided ``axi_clk`` in test mode would shift chain 7 at
12.5 MHz while the constraints say 25 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` may fall and rise at any time. Each passes a
two-stage synchronizer on its own clock in both directions, so keep both
clocks running while a reset is asserted and hold each reset low for at least
four ``clk`` cycles. Hold ``test_mode`` at 0 in functional operation, since 1
bypasses the synchronizers. What a reset of one domain alone does is in :doc:`interface`.
After ``rst_n`` write ``CONTROL.run`` and start every context with a
``first`` descriptor.

Streams
-------

The east sinks must take a beat in every cycle in which ``valid`` is 1: the
block has no backpressure on its outputs. The coefficient stream's timing is
budgeted at 3.0 ns outside the block and the reconstructed stream's at 3.8 ns,
for a frame-store writer across the die. The pixel input is budgeted at
3.0 ns in and ``pix_in_ready`` at 3.0 ns out, for an abutting ingest block.

Power
-----

The block's supply pins are its TopMetal1 straps. TopMetal2 is free for the
chip's grid, which joins the block from above. The block's own static IR drop
budget is part of the 2.5% per rail of the product; the chip's grid takes the
rest, since the two drops add.

Timing
------

The block is one level with no hardened block inside it, so its sign-off
timing is flat already and no timing across a hierarchy needs checking here.
At the chip, the block is timed by its Liberty views. The clock pins' skew
limit under Clocks is the one figure that you must hold outside the block for
the paths between its two clocks.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/zunyite_imd/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - Layout with the standard cells and the nine SRAM macros merged in
   * - ``zunyite_imd.lef``
     - Abstract with the pins and the obstructions of Metal1 to Metal5
   * - ``final.v``
     - Final netlist, fill left out
   * - ``zunyite_imd.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - Timing models of the functional mode, each written in a session with only its own corner loaded
   * - ``zunyite_imd.spef``
     - Parasitics of the routed block, from the kit's one set of extraction rules
   * - ``zunyite_imd.func.sdc``, ``zunyite_imd.shift.sdc``
     - Constraints of both modes

The timing models are written without the ports' driving cell, which the
model would otherwise add to every arc. The bank map and the macro placement
are in :doc:`specification`. The withdrawn 512x64 macro is checked to be
absent from the netlist, the LEF and the Liberty files as they are written.
