Integration notes
=================

``zunyite_imd`` is a flat hardened block with nine SRAM macros inside. You
place it with its pixel input on the west edge facing the ingest block, its
two output streams on the east edge, and its configuration, clock, reset and
scan pins on the north edge. The ports and registers are in
:doc:`interface`.

Pins
----

The tables below list the block's pins by edge, as the abstract of the routed
block has them. Bits of a bus are grouped where they are consecutive on one
edge and one layer. Positions are pin centres in um from the block's
lower-left corner, x along the north and south edges and y along the west and
east edges. In R21 every signal pin is 0.30 um wide and reaches 1.00 um into
the block. The supply pins are described under Power.

.. include:: generated/pins.rst

Macro placement
---------------

The nine SRAM macros are fixed as listed below. The origin is the DEF
placement point in um, the orientation is given in DEF and in the flow's
terms, and the pin column gives the edge that the macro's signal pins face
after orientation.

The six ``u_bank`` macros hold the neighbor rows, word ``w`` in bank
``2 w[10:9] + w[8]`` at row ``w[7:0]``, so each bank pair holds 512
consecutive words and reads them out through the 2:1 select in its own
channel. The full map is in :doc:`specification`, section Bank map.

.. include:: generated/macros.rst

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

``scan_en`` drives the scan enable of all 4,860 scan flops and the test
enable of all 120 clock gates. Change it at least one shift period ahead of
the next clock edge, since the shift constraints time it against 40 ns with
10 ns allowed outside the block, like the chains. In R21 it reaches the last
of these pins 7.7 ns after the block's pin at the slow corner, so the shift
mode's setup on it holds by 21.3 ns, and its hold by 0.25 ns at the fast
corner (``make path-report``).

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

The block's supply pins are ``VDD`` and ``VSS``, and the abstract has both on
TopMetal1. In R21 each pin is 49 straps of 2.20 um that run the full height
of the block at a pitch of 50.4 um, plus a short shape where each strap meets
the north and south edges. Each ``VSS`` strap lies 25.2 um west of a ``VDD``
strap. The abstract obstructs Metal1 to TopMetal1 over the whole block.
TopMetal2 is free for the chip's grid, which joins the straps from above.

The product allows a static IR drop of 2.5% per rail, and the drop of the
chip's grid adds to the block's own. The block's figures below come from
sign-off's static analysis of run R21, at 21.4 mW of workload power, with the
supplies fed at the block's TopMetal1 straps. Your grid may take the rest, up
to the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Allowed in total
     - Block, R21 sign-off
     - Left for the chip's grid
   * - ``VDD``
     - 2.5%
     - 0.101% (1.21 mV)
     - 2.40%
   * - ``VSS``
     - 2.5%
     - 0.059% (0.713 mV)
     - 2.44%

Timing
------

The block is one level with no hardened block inside it, so its sign-off
timing is flat already and no timing across a hierarchy needs checking here.
At the chip, the block is timed by its Liberty models. The clock pins' skew
limit under Clocks is the one figure that you must hold outside the block for
the paths between its two clocks.

The Liberty models time the functional mode only. Each is written from the
routed block and its extracted wires under the functional constraints
(``flow/constraints/zunyite_imd.func.sdc``). The SRAM arcs inside them come from the kit's
Liberty views of the macros at the model's own corner. The slow and fast
models take the extracted capacitance scaled by 1.12 and 0.88, as sign-off
scales it. The models are written without the ports' driving cell, which
would otherwise be added to every arc.

Shift mode is not modeled. To time the scan chains you read the block's
netlist (``final.v``) and parasitics (``zunyite_imd.spef``) in place of the
model, with the kit's standard-cell Liberty views (revision 0.1.4) and its
SRAM views, and time the
chains flat at the chip under the shift constraints of the corner
(``zunyite_imd.shift.slow.sdc`` and so on). The netlist, the SPEF and the
constraints are among the hand-off views. The SPEF is the one extraction and
is not scaled, so scale its capacitance at the slow and fast corners as the
models do.

Constraints
-----------

The constraints are plain SDC, one file for each mode and corner
(``zunyite_imd.func.slow.sdc``, ``zunyite_imd.func.typ.sdc``,
``zunyite_imd.func.fast.sdc`` and the same three for ``shift``), so any SDC
reader can take them without the flow's files or the sign-off tool's.
``make views`` writes each in a session of its own from the final database,
with that corner's Liberty and extracted parasitics loaded, after reading the
project's constraints of the mode (``flow/constraints/``) with the clock tree
built. They hold the clocks and their uncertainty, including the uncertainty
between ``clk`` and ``axi_clk``, the derating, the case analysis, the ports'
driving cell and load, the port budgets, the reset exceptions and the
propagated clocks. The functional files also set OpenSTA's
``sta_preset_clear_arcs_enabled``, without which OpenSTA times no path through
a clear pin. Another timer needs its own setting for these paths. The cut of
the clear paths inside one clock names every clear pin and register output, so
each functional file is about 1.6 MB. The reasons
for each budget and exception are given as comments in the project's
constraints.

Each port budget is measured from a named register clock pin
(``-reference_pin``), so the chip's clock tree is not assumed. That pin is the
register nearest the block's mean clock arrival at the file's corner. The
register differs between corners, which is why each corner has its own file.
Use the file of the corner that you time, as sign-off does.

``make check-handoff-sdc`` checks every file, and ``make signoff`` runs it.
Each file is scanned for commands that read files or run programs. It is then
read on its own in a fresh OpenROAD session with the database and the Liberty
views, in which those commands are refused to the SDC. Last, each mode and
corner is timed twice in one-corner sessions with the extracted parasitics,
under the project's constraints and under the written file. The worst setup
and hold slack, overall and on the paths from the inputs and to the outputs,
must agree within 0.0005 ns.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/zunyite_imd/views/``,
and runs the flow through ``make finish`` first where a stage is out of date.
``make handoff-tables`` writes the pin and macro tables above from the routed
block's ``final.def`` and abstract, without running any stage. ``RUN=R21``
names the run in the tables' titles.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Target
   * - ``final.gds``
     - Layout with the standard cells and the nine SRAM macros merged in
     - ``make views``
   * - ``zunyite_imd.lef``
     - Abstract with the pins and the obstructions of Metal1 to TopMetal1
     - ``make finish``, also run by ``make views``
   * - ``final.v``
     - Final netlist, fill left out
     - ``make views``
   * - ``zunyite_imd.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - Timing models of the functional mode, each written in a session with only its own corner loaded
     - ``make views``
   * - ``zunyite_imd.spef``
     - Parasitics of the routed block, from the kit's one set of extraction rules, not scaled
     - ``make views``
   * - ``zunyite_imd.func.slow.sdc`` to ``zunyite_imd.shift.fast.sdc``
     - Constraints of each mode and corner as plain SDC, written from the final database, with the reference pins named
     - ``make views``
   * - ``doc/generated/pins.rst``, ``doc/generated/macros.rst``
     - Pin table by edge and SRAM macro table, as included above
     - ``make handoff-tables``

None of these files is committed except the two generated tables. The
withdrawn 512x64 macro is checked to be absent from the netlist, the LEF and
the Liberty files as they are written. ``make handoff-tables`` stops unless
the routed block holds nine SRAM macros and none of them is the withdrawn
one.

The GDS has filler cells in every row but no metal or active fill. Sign-off
judges the kit's layer density rules only after fill, so they were not
checked on the block (R21 and its release run print "density was not
checked"): the chip's fill has to cover the block's area, and the chip's DRC
judges density there.
