Zunyite-IMD specification
=========================

Zunyite-IMD chooses the intra 4x4 prediction mode of every 4x4 luma block of
the encoder, quantizes the residual and reconstructs the block. It is the only
intra 4x4 engine of a chip that encodes up to sixteen D1 streams or three
1080p30 streams. It is closed as one flat hardened block, ``zunyite_imd``, in
IHP SG13G2 at 133 MHz, with nine SRAM macros. The ports, registers and port
timing are in :doc:`interface`. This page gives the algorithms, the schedule,
the memories, the clocks and the floorplan that the RTL, the reference model
and the testbench follow.

Units and data flow
-------------------

Data flows west to east. A block's reconstructed edge pixels flow back from
the inverse path to the prediction generator.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``ingest``
     - Accepts descriptors and pixel beats, checks framing and descriptors, forms pairs, writes the free half of the input buffer
   * - Input buffer
     - ``inbuf``
     - Two-port 256x32 macro used as ping-pong. Address bit 7 selects the half, bit 6 the macroblock (A or B), bits 5:0 the pixel beat
   * - Scheduler
     - ``sched``
     - Starts pairs, counts slots, issues block starts, source reads and neighbor reads and writes at fixed cycles
   * - Neighbor store
     - ``nbr_store``
     - Six neighbor banks with bank select and read register, the mode memory, the context memory, write-back staging
   * - Block path
     - ``block_path``
     - Groups the per-block datapath below and its output formatters
   * - Prediction generator
     - ``pred_gen``
     - Holds the neighbors of both macroblocks of a pair and builds the nine intra 4x4 predictions
   * - Cost lanes
     - ``cost_lane`` x ``MODE_LANES``
     - SAD of one mode plus its mode-bit cost
   * - Mode selector
     - ``mode_sel``
     - Lowest cost, most probable mode, mode coding
   * - Forward path
     - ``fwd_quant``
     - Residual, forward integer transform, quantizer
   * - Inverse path
     - ``inv_recon``
     - Dequantizer, inverse transform, reconstruction, edge pixels
   * - Output formatters
     - ``coef_out``, ``recon_out``
     - Drive the two east streams
   * - Configuration
     - ``axi_regs``
     - AXI4-Lite register file on ``axi_clk``
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``reset_sync``
     - Every macro, clock gate and synchronizer sits behind one

Slots and pairs
---------------

The core works on pairs of independent macroblocks, A and B, so that each
block's neighbors are reconstructed by the time the next block of the same
macroblock starts. The rules that form pairs and the port timing are in
:doc:`interface`. A slot lasts ``SLOT`` cycles: 8 with nine cost lanes, 12
with five. Slot ``s`` of a pair starting in cycle ``S`` starts in cycle
``T = S + SLOT x s`` and runs block ``s / 2`` of A (even ``s``) or of B
(odd ``s``).

Within a slot, cycle ``c`` is ``T + c``. Work for the block of slot ``s + 1``
is prepared in the last four cycles of slot ``s``: its four source words are
read from the input buffer in cycles ``SLOT - 4`` to ``SLOT - 1``, and the
neighbor fields it needs first are read in cycles ``SLOT - 4`` and
``SLOT - 3``. For slot 0 these four cycles are the four cycles between the
pair's last beat and its start, which is why a pair starts five cycles after
its last beat.

.. list-table:: Block timing, nine lanes (add 4 from the selection on with five lanes)
   :header-rows: 1
   :widths: 22 78

   * - Cycle from ``T``
     - Event
   * - -4 to -1
     - Source words read, first neighbor fields read and loaded
   * - 0
     - ``blk_start``: source pixels and neighbors are sampled
   * - 0 to 9
     - Prediction, SAD and cost, selection, residual, forward transform and quantization
   * - 10 to 13
     - Coefficient rows 0-3 leave
   * - 13
     - Edge pixels written to the neighbor registers, the edge bus is valid, row 0 of the reconstruction leaves
   * - 14 to 16
     - Reconstructed rows 1-3 leave. Writes of finished neighbor fields in cycles 14 and 15
   * - 16
     - Next block of the same macroblock starts

The edge pixels are needed by the next block of the same macroblock two slots
later, in cycle 16 (24 with 12-cycle slots). They are written in cycle 13
(17), which leaves two cycles (six) of margin. The testbench reads the loop at
the port as 14 cycles (18) against a limit of 16 (24).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A full pair takes 130 beats. With beats back to back the first beat is
accepted in cycle ``F``, the last in ``F + 129``, and the pair starts in
``S = F + 134``. Slot 31 starts in ``S + 31 x SLOT`` and its last
reconstructed row leaves 16 cycles later (20). The pair latency is therefore
``134 + 31 x 8 + 16 = 398`` cycles with nine lanes and
``134 + 31 x 12 + 20 = 526`` with five, against limits of 410 and 538.

To keep pairs back to back, the window of pair ``n + 1`` opens in cycle
``S + 122`` of pair ``n``. Its last beat then arrives in ``S + 251`` and it
starts in ``S + 256``, exactly when pair ``n`` has used its 32 slots. With
12-cycle slots the window opens in ``S + 250`` and the pairs start every 384
cycles. The pixel input is then busy 130 of every 256 cycles, and the core
produces one macroblock every 128 cycles (192), the rate that sixteen D1
streams or three 1080p30 streams need at 133 MHz (nine lanes) and sixteen D1
or two 1080p30 streams need with five lanes.

A macroblock that runs alone, because its successor belongs to the same
context or because it has ``single`` set, leaves its last row
``69 + 30 x SLOT + 16`` cycles after its first beat: 325 with nine lanes and
449 with five (``+ 20``). One context on its own therefore runs at 32 slots per
macroblock, 256 cycles (384), which still carries one 1080p30 stream.

Block path
----------

``block_path`` takes one block per slot and returns its coefficients, its
reconstruction and its edge pixels. It holds a register set for each of the
two macroblocks of a pair, selected by ``mb`` (0 for A, 1 for B). All signals
are on ``clk``.

.. list-table:: ``block_path`` ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Meaning
   * - ``mb_setup_valid``, ``mb_setup_mb``
     - 1, 1
     - Loads the macroblock parameters below into register set ``mb``
   * - ``mb_setup_context``, ``mb_setup_qp``, ``mb_setup_avail``
     - 4, 6, 4
     - Context, QP, and availability ``{topleft, topright, top, left}``
   * - ``bank_load_valid``, ``bank_load_mb``, ``bank_load_field``, ``bank_load_data``
     - 1, 1, 2, 64
     - A neighbor row word: 0 top pixels 0-7, 1 top pixels 8-15, 2 top-right (pixels 16-19 in bits 31:0)
   * - ``ctx_load_valid``, ``ctx_load_mb``, ``ctx_load_field``, ``ctx_load_data``
     - 1, 1, 2, 64
     - A context word: 0 left rows 0-7, 1 left rows 8-15, 2 corner and modes 5 and 7, 3 modes 13 and 15
   * - ``mode_load_valid``, ``mode_load_mb``, ``mode_load_field``, ``mode_load_data``
     - 1, 1, 1, 16
     - The mode field of the column above: field 0 takes modes 10 and 11, field 1 modes 14 and 15, both from the same 16 bits
   * - ``blk_start``, ``blk_mb``, ``blk_index``, ``blk_src``
     - 1, 1, 4, 128
     - Starts a block in cycle ``T``. ``blk_src`` holds pixel ``(x, y)`` at bits ``8(4y+x)+7 : 8(4y+x)``
   * - ``coef_out_*``, ``recon_out_*``
     - 
     - The two east streams, registered, as in :doc:`interface`
   * - ``edge_valid``, ``edge_mb``, ``edge_block``, ``edge_mode``
     - 1, 1, 4, 4
     - Valid in cycle ``T + 13`` (``T + 17``) for every block, with the chosen mode 0-8
   * - ``edge_bottom``, ``edge_right``
     - 32, 32
     - Reconstructed row 3 (pixel ``x`` at bits ``8x+7:8x``) and column 3 (pixel ``y`` at ``8y+7:8y``)

A load is applied at the end of its cycle. Macroblock parameters are sampled
at ``blk_start`` and travel with the block, so a register set can be set up for
the next pair while the last block of the previous macroblock is still in the
pipeline. The edge write of block 15 is not applied to the neighbor
registers, since loads for the next macroblock may already have arrived.

Prediction
----------

The nine predictions follow ITU-T H.264, clause 8.3.1.2, from the neighbors
``M`` (top-left), ``A`` to ``H`` (top and top-right) and ``I`` to ``L`` (left)
of the block. Only reconstructed pixels are used. For block ``(bx, by)`` of
the macroblock (``x = 4 bx``, ``y = 4 by``):

.. list-table:: Neighbor availability
   :header-rows: 1
   :widths: 18 82

   * - Neighbors
     - Available when
   * - Left ``I-L``
     - ``bx > 0``, else ``avail_left``
   * - Top ``A-D``
     - ``by > 0``, else ``avail_top``
   * - Top-right ``E-H``
     - Never for blocks 3, 7, 11, 13 and 15. ``avail_topright`` for block 5. ``avail_top`` for blocks 0, 1 and 4. Always for the rest
   * - Top-left ``M``
     - ``bx > 0`` and ``by > 0``; ``avail_left`` if ``bx = 0 < by``; ``avail_top`` if ``by = 0 < bx``; ``avail_topleft`` for block 0

Where the top is available and the top-right is not, ``E`` to ``H`` are all
equal to ``D``. Mode 0 (vertical), 3 (diagonal down left) and 7 (vertical
left) need the top. Mode 1 (horizontal) and 8 (horizontal up) need the left.
Modes 4, 5 and 6 need the top, the left and the top-left. Mode 2 (DC) is always
available and uses ``(sum of A-D and I-L + 4) >> 3``, ``(sum + 2) >> 2`` of
whichever side is available, or 128.

Within a macroblock the generator keeps, for each register set, the loaded top
row (pixels 0-15, top-right 16-19 and the corner ``M``), the loaded left
column, and the bottom row and right column of every finished block, in the
positions that the later blocks of the decoding order read.

Cost and mode selection
-----------------------

The cost of an available mode is its SAD over the 16 pixels plus
``lambda(QP)`` times its mode bits, 1 for the most probable mode and 4 for any
other:

``cost = SAD + lambda x (mode == mpm ? 1 : 4)``

``lambda(QP)`` is entry ``max(0, QP - 12)`` of this table, the usual SAD-domain
multiplier of H.264 encoders:

::

   1 1 1 1 2 2 2 2 3 3 3 4 4 4 5 6 6 7 8 9 10 11 13 14 16 18 20 23 25 29
   32 36 40 45 51 57 64 72 81 91

Each cost lane keeps its own copy of the block's ``lambda``, sampled at the
block start with the source. With one register for all lanes, which
synthesis had merged with bits of the quantizer shift, the lane cost registers
missed by up to 0.566 ns in the R10 sign-off timing report (R09-R11 Buffers in
the channels, port buffers and clock-tree repairs, Results).

The most probable mode is 2 when the left or the top block lies in a
macroblock that is not available. Otherwise it is the lower of the two
neighbor blocks' modes. A neighbor block inside the macroblock is block
``(bx - 1, by)`` or ``(bx, by - 1)``. Outside it, the left neighbor is block
5, 7, 13 or 15 of the left macroblock (``by`` = 0 to 3), and the top neighbor
is block 10, 11, 14 or 15 of the macroblock above (``bx`` = 0 to 3).

The lowest cost wins, and of equal costs the lower mode number wins.
``prev_intra4x4_pred_mode_flag`` is 1 when the winner is the most probable mode.
Otherwise ``rem_intra4x4_pred_mode`` is the mode itself below the most probable
mode and the mode minus one above it.

With nine lanes each lane computes one mode in one pass. With five lanes modes
0-4 go through the lanes first and modes 5-8 one cycle later. Each lane then
registers its full cost before the comparisons, which take a cycle of their
own, and the selection is made over both passes. The selection is ready in
cycle 5 and held until the residual is formed, so every later step keeps the
timing of the table above.

Transform and quantization
--------------------------

The residual ``X = source - prediction`` of the chosen mode is transformed with
the H.264 forward core transform ``W = C X C^T``, where the rows of ``C`` are
``(1, 1, 1, 1)``, ``(2, 1, -1, -2)``, ``(1, -1, -1, 1)`` and
``(1, -2, 2, -1)``. Row ``i`` and column ``j`` of ``W`` are the vertical and
horizontal frequency.

The level of each coefficient is

``Z = sign(W) x ((|W| x MF + f) >> qbits)``, with ``qbits = 15 + QP / 6`` and
``f = floor(2^qbits / 3)`` (intra rounding).

``MF`` and the dequantization scale ``V`` depend on ``QP mod 6`` and on the
position class: class a where ``i`` and ``j`` are both even, class b where both
are odd, class c otherwise.

.. list-table::
   :header-rows: 1

   * - QP mod 6
     - MF a
     - MF b
     - MF c
     - V a
     - V b
     - V c
   * - 0
     - 13107
     - 5243
     - 8066
     - 10
     - 16
     - 13
   * - 1
     - 11916
     - 4660
     - 7490
     - 11
     - 18
     - 14
   * - 2
     - 10082
     - 4194
     - 6554
     - 13
     - 20
     - 16
   * - 3
     - 9362
     - 3647
     - 5825
     - 14
     - 23
     - 18
   * - 4
     - 8192
     - 3355
     - 5243
     - 16
     - 25
     - 20
   * - 5
     - 7282
     - 2893
     - 4559
     - 18
     - 29
     - 23

The levels leave row by row, ``Z[i][0..3]`` on beat ``i``. ``coded`` is 1 when
any level is non-zero. The largest level is 1632 (a flat residual of 255 at
QP 0), so 16 bits hold every level.

Dequantization gives ``D = (Z x V) << (QP / 6)``, which always fits 16 bits
signed for levels made by this quantizer. The inverse transform follows
H.264, clause 8.5.12.2: each row ``i`` first,

::

   e0 = d0 + d2          f0 = e0 + e3
   e1 = d0 - d2          f1 = e1 + e2
   e2 = (d1 >> 1) - d3   f2 = e1 - e2
   e3 = d1 + (d3 >> 1)   f3 = e0 - e3

then the same on each column of the result, and ``r = (h + 32) >> 6`` with
arithmetic shifts. The reconstruction is ``clip(prediction + r, 0, 255)``.
Intermediate values stay within 20 bits signed.

Neighbor memories
-----------------

Neighbor state is kept per neighbor context (0-15): a stream, or one slice of a
stream encoded at the same time as its other slices. Each context has a base
column and a width in macroblocks. A macroblock's global column is
``g = base + mb_x``, below 768.

Bank map
~~~~~~~~

The neighbor rows hold the bottom row of the last macroblock written at each
global column: 16 pixels in two 64-bit words, word ``w = 2g + h`` holding pixels
``8h`` to ``8h + 7`` (pixel ``8h + i`` at bits ``8i+7:8i``). The 1536 words lie
on six RM_IHPSG13_1P_256x64 banks in three pairs, each pair replacing one
512x64 macro of the withdrawn layout:

.. list-table::
   :header-rows: 1

   * - Address bits
     - Selects
   * - ``w[10:9]``
     - Bank pair 0-2
   * - ``w[8]``
     - Bank within the pair (upper bank 0, lower bank 1)
   * - ``w[7:0]``
     - Row in the bank

Bank ``b = 2 w[10:9] + w[8]`` is instance ``u_bank<b>``. The pair select and
bank select are registered with the address. Each pair's two outputs go
through a per-bit 2:1 select in the channel between them, and the three
results through a 3:1 select ahead of the read register, so a read still takes
one cycle from address to read register. Each pair's 2:1 select has its own
copy of the registered bank select (``bank_pair_select``), so that the copy
can sit beside it in its channel. With one register for all three channels,
about 400 um apart, the read registers missed by up to 0.898 ns through its
fanout buffers in the R10 sign-off timing report (R09-R11 Buffers in the
channels, port buffers and clock-tree repairs, Results). The banks' bit masks
are tied high, since whole words are written. BIST inputs are tied inactive
and ``A_DLY`` is tied high.

The mode memory (RM_IHPSG13_1P_256x48) holds, for column ``g``, the modes of
blocks 10, 11, 14 and 15 at address ``g[7:0]`` in field ``g[9:8]`` (bits
``16f+15:16f``): mode 10 in bits 3:0, 11 in 7:4, 14 in 11:8 and 15 in 15:12 of
the field. Writes use the bit mask.

The context memory (RM_IHPSG13_1P_64x64) gives context ``c`` the words
``4c`` to ``4c + 3``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents, as written by the last macroblock of the context
   * - 0
     - Right column rows 0-7 (row ``y`` at bits ``8y+7:8y``)
   * - 1
     - Right column rows 8-15
   * - 2
     - Bits 7:0 the last pixel of its top neighbor row, which is the next macroblock's corner. Bits 11:8 mode of block 5, bits 15:12 mode of block 7
   * - 3
     - Bits 3:0 mode of block 13, bits 7:4 mode of block 15

The input buffer (RM_IHPSG13_2P_256x32) is written by port A from the ingest
and read by port B for the slots. Pixel beat ``i`` of macroblock ``m`` (0 for
A, 1 for B) of a pair in half ``h`` lies at address ``128h + 64m + i``. Row
``r`` of block ``(bx, by)`` is beat ``4(4by + r) + bx``.

Neighbor memory schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Each field is written as soon as the block that finishes it ends, and read in
the slot before the first block that needs it. Writes take cycles 14 and 15
after the producing block's start (cycles 6 and 7 of the following slot, or
``T + 18`` and ``T + 19`` with 12-cycle slots), reads cycles ``SLOT - 4`` and
``SLOT - 3`` of the slot before the consumer. With pairs back to back no
memory sees a read and a write in one cycle. When a pair starts a few cycles
after ``S_prev + 32 x SLOT``, the previous pair's last writes can meet its
first reads. The read then goes first and the write waits in its staging
register for the next free cycle, at most two cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Field
     - Producer
     - Written (cycle of pair)
     - Consumer
     - Read before
     - Least margin
   * - Bank word ``2g``, top pixels 0-7
     - block 11
     - ``16 x 11 + 8p + 14``
     - block 0
     - slot 0 (``256 - 4``)
     - 54
   * - Bank word ``2g + 1``, top pixels 8-15
     - block 15
     - ``16 x 15 + 8p + 14``
     - block 1 (top-right)
     - slot 2
     - 6
   * - Bank word ``2g + 2``, top-right
     - block 11 of column ``g + 1``
     - as word ``2g``
     - block 5
     - slot 10
     - 134
   * - Mode field, modes 10 and 11
     - block 11
     - ``16 x 11 + 8p + 14``
     - block 0
     - slot 0
     - 54
   * - Mode field, modes 14 and 15
     - block 15
     - ``16 x 15 + 8p + 14``
     - block 4
     - slot 8
     - 54
   * - Context words 0 and 2
     - block 7
     - ``16 x 7 + 8p + 14``, ``+ 15``
     - blocks 0 and 2
     - slot 0
     - 118
   * - Context words 1 and 3
     - block 15
     - ``16 x 15 + 8p + 14``, ``+ 15``
     - blocks 8 and 10
     - slot 16
     - 118

Pairs are independent, so the closest producer and consumer are B of pair
``n`` (``p = 1``) and A of pair ``n + 1``, which starts 256 cycles later. The
margin column gives the cycles from that write to that read with pairs back to
back. It is larger with 12-cycle slots. The tightest field is the second top
word, which block 1 needs for its top-right pixels. It is written six cycles
before it is read when the macroblock above was B of the previous pair, as in
a frame one macroblock wide. A delayed write still lands at least four
cycles before that read, and every other pair start only adds margin. No read
ever has to wait for a write, so the store has no interlock. A simulation
assertion in ``nbr_store`` checks that no word is read while its write is
still staged. For the mode memory it checks each half of a field on its own,
because modes 10 and 11 of a column can be read while modes 14 and 15 of the
same column are still staged.
The corner written after block 7 is pixel 15 of the macroblock's top neighbor
row, read with word ``2g + 1`` before block 1, whether or not the top is
available.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 7.5 ns
     - Everything but the register file
   * - ``axi_clk``
     - 15 ns, ``clk`` divided by two outside, rising edges aligned
     - ``axi_regs`` register file and its AXI handshake

Both clocks are timed as synchronous clocks: there is no clock group and no
synchronizer between them. Paths from ``axi_clk`` to ``clk`` and back are
ordinary single-cycle paths of the faster clock's edges. A write reaches the
core as a command register on ``axi_clk`` that is 1 for exactly one
``axi_clk`` cycle; the core acts on its rising edge, so the command acts once
although it lasts two ``clk`` cycles. Counters, sticky flags and working
copies stay on ``clk``, so no single-cycle event is lost.

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain,
each through a two-stage ``reset_sync`` on its own clock. The synchronizer
flops have no asynchronous clear, so a reset is synchronized on assertion as
well as on release. Every register's clear pin is then driven from a flop of
its own domain, and a clear is a timed path: recovery and removal at the clear
pins, and clear to output into the other domain, like any other path between
the two clocks. OpenSTA times a path through a clear pin only with
``sta_preset_clear_arcs_enabled`` set, so the functional constraints set it.
They cut the paths from a reset through a clear pin into its own clock's
registers, which that reset clears at the same edge or which may hold any
value after a reset, as after power-up. The four-state simulation checks the
second case. An asynchronous assertion would instead clear ``axi_clk``
registers at an arbitrary point of a ``clk`` cycle, and a ``clk`` register
that samples one of them, such as the command register, could go metastable.

The core also synchronizes ``axi_rst_n`` into ``clk`` through a third
``reset_sync`` (``u_rst_sync_cfg``) and loads a context copy as enabled only
when that synchronized reset has been released for two cycles. Because
``clk`` has two edges to each ``axi_clk`` edge, ``u_rst_sync_cfg`` asserts no
later than the edge at which ``axi_rst_n`` clears the register file, and a copy
loaded at that edge is marked disabled. No copy therefore holds a mix of old
and reset bits as a valid configuration.

The register file samples the ``clk`` domain's synchronized reset at every
``axi_clk`` edge. It closes the AXI port while the core is in reset and answers
a transfer caught by the core's reset with SLVERR, as given in
:doc:`interface`. A command written to a core in reset is never answered OKAY.

The two clocks enter on separate ports, and the chip must hold the skew
between them within 0.10 ns either way. The functional constraints add that
skew to the uncertainty of every path between the two clocks, in both
directions: 0.35 ns for setup and 0.15 ns for hold.

The modes are ``func`` and ``shift``. In ``shift`` ``test_mode`` is 1 and
both clocks run at 25 MHz. The chip bypasses its divider in test mode, so
``axi_clk`` comes at the same rate. ``scan_en`` changes between the last shift
edge and the capture edge, so shift mode times it from its port to every scan
flop and clock gate against the 40 ns period, with a quarter of the period
outside the block. Every flop is a
scan flop in one of eight chains. Chains 0-6 are on ``clk`` and chain 7 on
``axi_clk``, and no chain ends on a synchronizer's first stage. Clock gates
are sg13g2_slgcp_1 behind ``clock_gate``, with the test enable on
``scan_en``, one for each register group that loads once per slot or per
pair.

Sizing
------

``MODE_LANES`` is 9 or 5. Six to eight lanes need the same two passes and
12-cycle slot as five, so they only add area. The value is chosen after the
first synthesis as the one whose cell count lies nearer to 32,000 instances,
the planned size at nine lanes, and the testbench limits follow the slot
(128, 410 and 16 cycles with nine lanes, 192, 538 and 24 with five).

The first synthesis gave 53,931 cells at nine lanes and 45,734 at five,
without buffers and ties (``runs/r01_first_synthesis.rst``). The block
therefore uses five lanes: 192 cycles per macroblock, which carries sixteen
D1 streams or two 1080p30 streams. The RTL keeps nine lanes as a parameter
value that simulates correctly but is not closed.

Planned size at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture plan (Floorplan) sized the block at nine lanes as about
6,000 scan flops of 63.5 um2 and 26,000 other cells of 12 um2. That is about
32,000 instances and 693,000 um2, or about 797,000 um2 with 15% for the clock
tree and repair. The plan gives no figure for a unit and none for five lanes,
so the table compares the first synthesis at five lanes with the plan only in
total and as flops and other cells.

.. list-table:: First synthesis at five lanes against the plan, without buffers and ties
   :header-rows: 1

   * - Unit
     - R01, five lanes
     - Plan, nine lanes
   * - Cost lanes (five)
     - 10,940
     - no figure for a unit
   * - Forward path
     - 8,644
     - 
   * - Inverse path
     - 8,642
     - 
   * - Prediction generator
     - 7,085
     - 
   * - Ingest
     - 3,026
     - 
   * - Mode selector
     - 2,351
     - 
   * - Configuration
     - 2,120
     - 
   * - Neighbor store
     - 1,791
     - 
   * - Other modules
     - 1,135
     - 
   * - Total
     - 45,734
     - about 32,000
   * - Flops
     - 4,754
     - about 6,000
   * - Other cells
     - 40,980
     - about 26,000
   * - Standard-cell area, um2
     - 650,880 (flops without scan)
     - about 693,000 (scan flops)

The estimate missed on the number of cells other than flops.
Flops came in below the plan, while the other cells came to 40,980 against
26,000. Each cost lane takes about 2,190 cells, so nine lanes alone take
19,692, more than 60% of the plan's total. The forward and inverse paths
take 17,286 cells together at either lane count, more than half of the
plan's total.

The cells are smaller than the plan assumed. At the floorplan stage of R12
the 46,207 cells other than flops, tie cells included, take 419,591 um2,
about 9.1 um2 each against 12 um2. The area with scan flops therefore comes
to 728,220 um2, about 5% above the estimate, although the first synthesis has
43% more cells than planned.

.. list-table:: Planned size at five lanes
   :header-rows: 1

   * - Figure
     - Five lanes
     - Run
   * - Cells after synthesis
     - 47,351 (44,914 without buffers and ties)
     - R15
   * - Flops, all scan flops of 63.5 um2
     - 4,860
     - R15, scan shift simulation
   * - Cells with scan flops and one tie cell per load
     - 51,067
     - R12, floorplan stage
   * - Standard-cell area with scan flops
     - 728,220 um2
     - R12, floorplan stage
   * - Standard-cell area with 15% for the clock tree and repair
     - 837,453 um2
     - R12, floorplan stage
   * - Standard-cell area after routing and the ECO
     - 831,218 um2
     - R21, sign-off

At five lanes the block is therefore planned at about 51,000 instances and
0.84 mm2 of standard cells, where the plan's 32,000 instances and 0.8 mm2
were for nine lanes. The synthesis of R15, and of R18 on the Liberty revision
0.1.4, gives the same 47,351 cells as R12's.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 099fd4a, with five lanes. Its synthesis gives
47,163 cells and 640,759 um2 of standard cells (44,740 cells without buffers
and ties). With the scan flops swapped in, the floorplan stage counts 50,853
cells and 725,448 um2, and the outline follows from the rule below:

``core area = (725,448 x 1.15 + 776,689) / 0.53 = 3,039,536 um2``

With the width twice the height and rows of 3.78 um, that is a core of
2,464.80 x 1,232.28 um, which the floorplan puts on the site grid as
2,464.32 x 1,232.28 um inside a margin of 11.34 um, in a die of 2,487.18 x
1,254.96 um (3,121,311 um2, R12). The core starts on the first site at or
beyond the margin. These figures are fixed
in the flow's settings, so that an RTL change after the freeze leaves the
die where it is. The floorplan stage still measures each netlist and stops
if it would fill the core more than two points away from 53%.

Two changes followed the freeze, both for timing and both shown by the R10
sign-off report. Each bank pair has its own copy of the registered lower-bank
select (``bank_pair_select``), and each cost lane its own lambda register.
They add 31 flops and five clock gates (188 cells). The testbench, the unit
benches and the mutants pass on the changed RTL.

Floorplan
---------

The block is a 2:1 rectangle, long side west to east. Utilization is the area
of the standard cells and the macros over the core area, and 53% set the
outline at RTL freeze, with scan flops swapped in and 15% added for the clock
tree and repair:

``core area = (standard cells x 1.15 + macros) / 0.53``, width twice the
height, rows of 3.78 um.

The macros take 776,689 um2. The floorplan stage prints the fixed core and the
utilization that the current netlist would give by this rule into
``reports/floorplan_derivation.txt``, and the floorplan check reports the
placed and routed utilization against 53%.

::

   north: s_axi_*, scan_*, clk, axi_clk, resets, test_mode
   +------+--------------------+-------------------------------------------+
   |      | ctx 64x64  R0      |  mode 256x48 R0      axi_regs   sched      |
   |      |   context channel  |                                           |
   |      | bank 0  R0         |                                           |
   | west |   channel 0        |  cost lanes                  fwd_quant    | east:
   | pins | bank 1  MX         |                              inv_recon    | coef_out_*
   | and  | bank 2  R0         |  3:1 select, read registers, out regs     | recon_out_*
   | in-  |   channel 1        |  pred_gen, mode_sel                       |
   | gest | bank 3  MX         |                                           |
   |      | bank 4  R0         |  cost lanes                               |
   |      |   channel 2        |                                           |
   |      | bank 5  MX         |  inbuf 2P 256x32 MX, pins north           |
   +------+--------------------+-------------------------------------------+

The six banks form a column west of the centre as three face-to-face pairs.
In each pair the upper bank is R0 (pins south) and the lower MX (pins north),
so both pin rows face one 60 um channel at the same x positions. The channel
holds the per-bit 2:1 select and the shared write data. The three channel
outputs run east to the 3:1 select and the read registers, which sit against
the column's east side level with channel 1, beside ``pred_gen``. The context
memory sits on top of the column, R0, with its own channel above bank 0.
Macros are placed R0 or MX only, since a rotation would turn their Metal4
supply pins parallel to the Metal5 straps.

No signal crosses a bank north to south, because the banks block Metal1 to
Metal4 and Metal5 runs east to west. The prediction generator, lanes,
selector and the forward and inverse paths lie east of the column in that
order, so the loop through the inverse path stays in one region. The input
buffer lies south of the lanes with its pins facing them, since its read feeds
the slots. Paths that tolerate latency (input buffer writes, bank write-back,
context traffic) cross the long distances, and the single-cycle reads do not.

The pixel pins face the bank column, so the ingest's port logic sits in a
fence between the west edge and the column, level with the pins. The fence
holds only the registers that the pixel port feeds directly and the few gates
in front of them: the beat register, the accept and last flags, the
pair-closing flag and the window and ready registers, which drive
``pix_in_ready`` directly. Every path from the fence to the rest of the ingest
and to the scheduler, east of the column, starts and ends at a register and
has a whole cycle. The flow finds these cells by tracing from the pixel ports
to their first registers.

Signals route on Metal2 to Metal5. The power grid uses Metal1 rails and
TopMetal1 straps over the whole core, and its block pins are the TopMetal1
straps. Metal5 carries straps over every SRAM, across its Metal4 supply
pins, and none over the standard cells. In this kit Metal5 runs west to
east like the Metal1 rails, so a core strap on it either covers the stacked
vias from the rails to TopMetal1 or must sit on a rail with a via stack
through Metal2 to Metal4 along its whole length. A trial with 1.6 um Metal5
straps at a pitch of 75.6 um left rails unconnected under them
(``PDN-0178``, ``PDN-0179``). Metal5 also carries every signal that crosses
the bank column, and the static drop without core straps is 0.08% (R10)
against the 2.5% allowed. TopMetal2 is left to the chip. Halos around macros
are 20 um, and placement blockages keep logic out of the channel mouths
beyond what the selects need.

The channels and the read box are fences for placement and clock-tree
repair. The legalizer keeps every other cell out of a fence, so a cell that
repair drops onto the column or its halos is moved into the nearest channel's
fence first. The fences are dissolved once the design is routed globally,
because an antenna diode or an ECO buffer for a gate inside a fence must sit
beside that gate. With the fences in place such diodes were moved up to
420 um away or found no site (``DPL-0036``, two trial runs and R11).
Antenna diodes are added after global routing and again after each detailed
routing, in the routing stage and in the ECO, up to two rounds after each.

Tie cells start one per load. After global placement, loads within the same
20 um square share one cell, up to eight loads, which removes about 2,000 of
them. Macro pins keep their own tie cells, which are moved into the channel
that the pins face.

Neighbor read budget
~~~~~~~~~~~~~~~~~~~~

The neighbor read is the block's tightest single-cycle path: bank clock to
output, the 2:1 select in the channel, about 1.1 mm of buffered wire for the
worst bit (``A_DOUT[0]``, 10.6 um from the bank's west end, in channel 0 or
2), the 3:1 select and the read register's setup. These figures are from the
slow-corner Liberty views (1.08 V, 125 C):

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period less setup uncertainty
     - 7.25
   * - Bank clock to ``A_DOUT``, 10-34 fF, with 5% late derate (5.18-5.23 x 1.05)
     - 5.44-5.49
   * - Clock path variation, 5% of about 1 ns of latency on each side
     - 0.10
   * - 2:1 select, sg13g2_mux2_1 at 0.17 ns slew and 23-39 fF, derated
     - 0.34
   * - 3:1 select, two levels of AND-OR or one mux2 and one AND-OR, derated
     - 0.45
   * - Setup of sg13g2_sdfrbp_1 at ``D`` for slews of 0.02-0.5 ns
     - 0.32-0.39
   * - Left for about 1.1 mm of buffered wire
     - 0.39-0.50

Buffered wire at this corner costs about 0.3-0.4 ns per millimetre, so the
path closes with a margin of about 0.1 ns when the selects sit where the
floorplan puts them. The placed timing in ``runs/`` lists every
bank-to-read-register path with its slack. In the placement of run R03 all
384 paths meet with ideal clocks, the worst by 0.134 ns, close to the margin
estimated here.

The reserve is useful skew: the bank clocks are set 0.3 ns before the mean of
the read registers' clocks. The banks' input paths pay for it. Write data comes
straight from flops and has several nanoseconds to spare, but address and
enables pass one 2:1 select between a staged read and a staged write, which the
registered pair start drives from the pixel-port fence, so they keep less than
a nanosecond. The two sides share about 0.4 ns after routing, so the lead
cannot grow much. The routed channel outputs run up to 1.9 times the length
that placement estimates, so a read that closes at placement can still miss
after extraction. In R12 the read closed at -0.060 ns after placement and
missed by 0.262 ns after routing and the ECO.

Clock trees
~~~~~~~~~~~

The tree builder gives each clock a tree with clusters of at most eight sinks.
The flow then changes four things, in this order, before timing repair:

* Every clock net that drives more than eight pins is split into groups of
  eight nearby pins, each with a buffer, because the kit's fanout limit of 8
  binds clock nets too. The builder leaves up to 32 leaf buffers on the first
  buffer behind a clock gate.
* A leaf net whose registers lie more than 200 um from its buffer, or see more
  than 0.2 ns of estimated slew at the slow corner, gets a buffer for each
  group of registers within 100 um. Such a leaf gave 336 ps of clock slew at
  typical after routing in R08, against a limit of 150 ps.
* The SRAM clock pins are taken off the builder's net and hung from buffers
  on the register tree. Each bank pair gets an sg13g2_buf_8 in its channel,
  between its two clock pins, set to the lead above. Each other SRAM gets a
  buffer in the channel that its pins face, set to the mean arrival of
  ``clk``. One buffer for all six banks, whose net ran around the column to
  the three channels, clocked the banks 0.45 ns after the read registers
  instead of 0.3 ns before, with 0.47 ns of slew.
* The three pair select registers are also taken off the builder's net and
  clocked from their bank pair's buffer, with the banks' lead. The builder had
  clustered two of them, in the middle of their channels, with registers on
  both sides of the column, which gave them 419 ps of clock slew in R12.
* The pixel-port registers sit in the fence at the far west end of the tree,
  where the clock came about 0.5 ns after the mean. Their leaf buffers are hung
  from a tap of their own so that they arrive at the mean, since the port
  budgets assume port registers within 0.5 ns of it. A scan chain's first
  register that the tree clocks more than 0.25 ns after the mean has its leaf
  buffer hung the same way. In R12 the builder fed the leaf of chain 1's first
  register, west of the column, from a net east of it, 0.70 ns late.
* Each hung buffer is fed through a second buffer placed beside the driver of
  its tap. The tap net then carries one more pin and a short wire, where the
  hung buffer's own wire of up to 1.3 mm had slowed every register below the
  tap. For each hung buffer six taps are tried and timed, and delay cells
  follow if it comes early. In trial T6 without the feed buffers the bank
  clocks came up to 0.26 ns after their target, and with them in trial T6b
  every SRAM clock came within 0.05 ns of it.
* If a bank still leads its read registers by less than 0.3 ns, the read
  registers' clock gate gets delay cells until it does. Paths that start at
  the read registers had 2.4 ns to spare in R12.

``axi_clk`` passes delay cells ahead of its tree until its registers' mean
arrival meets that of ``clk``, because the two clocks are timed as
synchronous.

The tree builder balances gated branches against free ones only coarsely. In
R09 the lane and quantizer gates clocked their registers 0.27-0.34 ns before
the mean, which the lane sums paid in setup. Each clock gate whose registers
arrive more than 0.1 ns before the mean of ``clk`` therefore gets delay cells
ahead of its clock pin (sg13g2_buf_2 for about 0.1 ns each, the delay gate for
larger gaps) until it meets the mean. Late branches are left as they are.
After hold repair, ``repair_design`` runs again for the slew of the delay
cells that hold repair put on long wires.

Buffers at the macros and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net into the pins of a channel's macros gets an sg13g2_buf_4 in that
channel, placed above its pins, one for each channel that the net reaches. The
pins of the two banks of a pair face each other at the same x, so the buffer's
own wire stays within the channel's 20 um of rows. Without it an address or
write-data net was buffered at the channel mouth and ran up to 780 um along the
channel, which gave the SRAM pins up to 2.7 ns of slew after routing (R06).
Each context memory output gets an sg13g2_buf_8 in the context channel, since
the memory drives at most 64 fF. Every port that switches has an sg13g2_buf_4
between the pin and the logic, and the pixel port's buffers join its fence.

Each pair's lower-bank select register is placed in its channel, at the
middle of the pair's 64 selects, and drives them through an sg13g2_buf_4 for
each group of 16 selects, placed above the group. In R10 one register drove
all three channels through a chain of sg13g2_buf_1 that repair had sized on
estimated wires, which took 4.7 ns.

The read box's cells stay where they are packed. Once its fence is dissolved
after global routing, they are locked while repair's cells are legalized and
while antenna diodes are placed, except cells that repair resized. In R13 the
diode placement moved one read register two rows below the box.

The buffers that timing-driven placement put on the read cone are removed
before the selects are packed into the channels. Each select cell is packed at
the mean x of its drivers, and a cell behind such a buffer had no packed
driver and went to the channel mouth. In R12 that left 31 cells of pair 2's
select up to 600 um east of the bank pins that feed them, and the weak 2:1
select output drove that wire for 0.61 ns on the worst bank 5 read.

Wire estimates and timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow and sign-off time the standard cells with the kit's own Liberty
views, revision 0.1.4. Their input pins have a capacitance range, whose upper
end the timer takes for setup and whose lower end it takes for hold. The
OpenROAD flow's copy of the views, revision 0.1.3, has the same delay tables
but one capacitance per pin, on average about 10% below that upper end.

Placement and clock-tree estimates use per-layer resistance and capacitance
fitted to the extraction of R10's routed block (24,662 signal nets). The
earlier figures gave Metal5 less than half its extracted capacitance, and the
long channel nets run mostly on Metal4 and Metal5. Sign-off scales the
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, so
the estimates and the flow's own extracted wires take the same scale. Routed
channel nets are also up to 1.9 times as long as their estimate, which no
per-layer figure models, so the routing stage repairs slew, capacitance and
setup once more on the global routes before detailed routing. That repair
runs for up to 20 passes and aims 0.05 ns past zero, since it is the last
whose buffering works: on extracted wires the ECO's repair failed every
rebuffering move in R12 (RSZ-0075) and could only resize and swap pins. With
five passes and no margin R12 kept 25 endpoints at -0.347 ns after this
repair, and trial T6 with the longer repair kept 9 at -0.174 ns.

The ECO repairs hold with a margin of 0.04 ns on the extracted wires. In R12,
with 0.02 ns, sign-off read hold 21 ps worse than the flow behind
``scan_in[1]``. It then repairs slew and capacitance once more after the hold
buffers are in, since one read register's output ended the stage at 301.5 fF
in R12 (limit 300 fF).

The ECO repairs in two rounds, and a last round follows them (below). Each
round repairs on the extracted wires, routes
the changed nets and extracts the block again for the next. The buffers, hold
buffers and reroutes of one round are timed on wire-load estimates until that
extraction, and in R13 the single round left setup at -0.006 ns, hold at
-0.016 ns and one net at 303.2 fF. Trial T7 ran the second round on the ECO
database of trial T6b, whose figures matched R13's at every stage. It added
three buffers and six hold buffers and swapped one cell's pins, and sign-off
read setup, hold and capacitance clean. R14 was the first clean run with both
rounds: hold and capacitance passed, and setup missed by 0.032 ns at one
endpoint (runs/r14_closure.rst).

In each round the nets that repair changes are estimated from their
placement, while the untouched nets keep their extracted values. Without that,
the changed nets were timed on wire-load models: in R14 the second round read
+0.026 ns and the extraction after it -0.032 ns.

Repair cannot rebuffer on extracted wires, so a cell that has no larger size
keeps its long wire. After setup repair, every driver on a path that still
misses the ECO's setup margin with more than 0.5 ns of slew at the slow corner
gets an sg13g2_buf_4 beside it. The threshold was 1.0 ns until R18, whose
lane 4 cost paths ran through two sg13g2_o21ai_1 cells at 0.72 ns and 0.58 ns. In R14 a sg13g2_nand4_1, the
kit's only NAND4, drove 296 um of wire for 1.41 ns on the one failing path,
where every other stage had less than 0.36 ns of slew. Trial T9 ran both
rounds with these two changes on R14's routed database, and sign-off passed
with setup +0.035 ns. Its hold came to +0.002 ns: a net that hold repair had
tried a move on was timed on its placement estimate, 0.125 pF against
0.086 pF extracted, so the repair's 0.04 ns margin did not hold there. R15, the first clean run
with both changes, repeated T9's databases bit for bit and ended SIGNOFF PASS
with the same figures (runs/r15_closure.rst).

Setup repair in the ECO aims at +0.12 ns, 0.02 ns past the 0.10 ns of setup
margin that the block is closed to. R15 aimed at +0.02 ns and ended at
+0.035 ns.

Each round first removes every chain of three or more repair buffers of
fanout one on a path short of the setup margin, where the chain's driver and
load lie within 50 um, and routes the net that fed it again. Repair threads a
short side branch through such a chain when it shields the branch's load from
a path that is worse at the time. In R18 thirteen sg13g2_buf_1 cells in series
within 25 um put 1.3 ns on lane 4's cost paths, which sign-off read at
-0.052 ns.

The first two rounds also move each register on a port path that sits behind
a clock gate and is clocked more than 0.25 ns after the mean to the nearest
net of its gated tree whose driver is no later than 0.3 ns after the mean.
The earliest such net can run far: in R20 one three levels up crossed the
context memory and left nine Metal5 shorts with its straps.
The clock tree stage moves only the free registers on port paths, and
placement decides which registers end the scan chains. In R18
the head of chain 6 and the tail of chain 5 were context memory data registers
behind ``u_gate_ctx_din``, clocked 0.645 ns after the mean against sign-off's
0.5 ns window.

A third and last round reads the second round's extraction. Where an
endpoint there is short of the setup margin (+0.12 ns) it resizes cells and
swaps pins on the path, and adds no buffer, because a new buffer's wires would
be timed on estimates again. Where an endpoint is short of the 0.04 ns hold
margin at the slow or fast corner and has 1.5 ns of setup to spare, it puts a
delay cell (sg13g2_dlygate4sd3_1) in front of the pin. Repair is not used for
hold here, because once it has tried a move on a net it times that net on its
placement estimate: in trial T11 the mode memory's ``A_DIN[46]``
then read +0.040 ns where its extracted wire gave +0.002 ns, and repair added
nothing. The round then routes the changed nets and extracts the block again.
On the second round of the ECO on B16, a clean build of R15's flow whose
routes extract to R15's -0.227 ns of setup and -0.291 ns of hold, it took
setup from +0.057 ns to +0.137 ns and hold from +0.002 ns to +0.040 ns as
extracted by the flow (trial T12, ``runs/t12_last_eco_round.rst``).

``runs/excerpts/r10_estimates.txt`` lists estimated against extracted
capacitance for the 20 longest nets and the nets of the 20 worst paths.
