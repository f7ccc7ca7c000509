Zunyite-IMD interface
=====================

This page gives what you see at the ports and registers of ``zunyite_imd``.
Every output beat, every register value and every cycle that the testbench
checks is fixed here. The algorithms behind the values are in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Synchronized to ``clk`` on assertion and release
   * - ``axi_clk``
     - in
     - 1
     - Configuration clock, ``clk`` divided by two outside the block, rising edges aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - Configuration reset, active low. Synchronized to ``axi_clk`` on assertion and release
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses both reset synchronizers; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - Scan chains 0-7. Chains 0-6 are clocked by ``clk``, chain 7 by ``axi_clk``
   * - ``pix_in_valid``, ``pix_in_ready``
     - in, out
     - 1, 1
     - Pixel stream handshake. A beat is accepted in a cycle in which both are 1
   * - ``pix_in_data``
     - in
     - 32
     - Descriptor or four pixels
   * - ``pix_in_last``
     - in
     - 1
     - Marks the 64th pixel beat of a macroblock
   * - ``coef_out_valid``
     - out
     - 1
     - One coefficient row in this cycle. There is no ready
   * - ``coef_out_data``
     - out
     - 64
     - Four 16-bit two's-complement levels of one row, column ``j`` at bits ``16j+15:16j``
   * - ``coef_out_mode``
     - out
     - 4
     - Bit 3 is prev_intra4x4_pred_mode_flag, bits 2:0 are rem_intra4x4_pred_mode (0 when the flag is 1)
   * - ``coef_out_coded``
     - out
     - 1
     - 1 when any of the block's 16 levels is non-zero
   * - ``coef_out_context``, ``coef_out_block``, ``coef_out_row``
     - out
     - 4, 4, 2
     - Neighbor context of the macroblock, block index in decoding order, row 0-3
   * - ``recon_out_valid``
     - out
     - 1
     - One reconstructed row in this cycle. There is no ready
   * - ``recon_out_data``
     - out
     - 32
     - Four reconstructed pixels of one row, column ``j`` at bits ``8j+7:8j``
   * - ``recon_out_context``, ``recon_out_block``, ``recon_out_row``
     - out
     - 4, 4, 2
     - As for the coefficient stream
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - AXI4-Lite write channels on ``axi_clk``: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite read channels on ``axi_clk``: ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]``

The AXI4-Lite port has no ``awprot`` or ``arprot``. Fields of the coefficient
and reconstructed streams other than ``valid`` hold their last value between
beats, except that they can change once, without a beat, at the ``clk`` edge
at which ``clk``'s domain enters reset.

Pixel input stream
------------------

A macroblock arrives as one descriptor beat followed by 64 pixel beats. Pixel
beat ``i`` (0-63) carries row ``i / 4`` and columns ``4(i mod 4)`` to
``4(i mod 4) + 3``, with column ``4(i mod 4) + j`` at bits ``8j+7:8j``.
``pix_in_last`` must be 1 on pixel beat 63 and 0 on every other beat.

.. list-table:: Descriptor beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``context``
     - Neighbor context 0-15
   * - 11:4
     - ``mb_x``
     - Macroblock column within the context, counted from the context's base column
   * - 19:12
     - ``mb_y``
     - Macroblock row. It is carried for the record and not used by the block
   * - 25:20
     - ``qp``
     - Quantization parameter 0-51
   * - 26
     - ``avail_left``
     - The left macroblock is available for prediction
   * - 27
     - ``avail_top``
     - The macroblock above is available
   * - 28
     - ``avail_topright``
     - The macroblock above and to the right is available
   * - 29
     - ``avail_topleft``
     - The macroblock above and to the left is available
   * - 30
     - ``single``
     - Do not wait for a macroblock after this one. Required on the last macroblock before any pause in the stream
   * - 31
     - ``first``
     - First macroblock of a frame or slice in this context. The core loads its working copy of the context's configuration on this flag only, never from ``mb_x``, ``mb_y`` or the availability flags, so a slice that starts in the middle of a frame loads its copy too

Readiness
~~~~~~~~~

``pix_in_ready`` is 0 while ``clk``'s domain is in reset, while the core is
stopped (see ``CONTROL``), and outside the ingest window. A window is filled
by one pair. It opens when no complete pair is waiting to start and either no
pair is running or the running pair, started in cycle ``S``, has reached cycle
``S + 122`` (``S + 250`` with 12-cycle slots). A pair runs from its start to
the end of its slot 31. Once open, the window stays open until the pair's last
beat has been accepted, and ``pix_in_ready`` is then 0 until the next window.
A macroblock that becomes A waits for its partner as long as it takes, unless
it has ``single`` set. You must therefore set ``single`` on the last macroblock
before any pause in the stream, such as the end of a frame or slice, or
whenever the next macroblock is not ready to follow. ``single`` is allowed on
either member of a pair.

Pairs
~~~~~

Macroblocks form pairs in arrival order. The first accepted macroblock of a
window becomes A. The next macroblock becomes B unless one of these holds:

* A has ``single`` set. A runs alone, and the next macroblock opens the next pair.
* The candidate has A's ``context``. A runs alone. The candidate's descriptor
  beat is the last beat of A's pair, and the candidate becomes A of the next
  pair, whose window then starts with the candidate's first pixel beat. If the
  candidate has ``single`` set, it runs alone as well and waits for no partner.

Two macroblocks of one context never share a pair, even when neither is a
neighbor of the other, because the output sidebands carry the context and the
block but not the macroblock. The two macroblocks of every pair therefore
differ in ``coef_out_context`` and ``recon_out_context``.

A pair starts in the fifth cycle after its last beat, ``S = L + 5``, but not
before ``S_prev + 32 x slot``. Its 32 slots follow back to back. Slot ``s``
holds block ``s / 2`` of A for even ``s`` and of B for odd ``s``. The slots of
a missing B are idle. Within a macroblock, blocks run in the H.264 4x4 decoding
order (``luma4x4BlkIdx``):

::

    0  1  4  5
    2  3  6  7
    8  9 12 13
   10 11 14 15

Output timing
~~~~~~~~~~~~~

For a block whose slot starts in cycle ``T``, ``coef_out_valid`` is 1 in cycles
``T + 10`` to ``T + 13`` with rows 0 to 3, and ``recon_out_valid`` is 1 in
cycles ``T + 13`` to ``T + 16`` with rows 0 to 3. With 12-cycle slots each of
these is four cycles later. The reconstruction loop figure is the cycle of
row 0 on the reconstructed stream minus ``T``, plus one: 14 cycles (18 with
12-cycle slots). ``T`` is seen at the port as the cycle of row 0 on the
coefficient stream minus 10 (minus 14).

The pair latency is the cycle of the pair's last output beat minus the cycle of
its first accepted beat, which is A's descriptor, or A's first pixel beat when
A's descriptor closed the previous pair. With beats back to back it is 398 cycles (526 with
12-cycle slots). In steady state pairs start every 256 cycles (384), which is
128 (192) cycles per macroblock.

Framing and descriptor errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``pix_in_last`` on the descriptor or on pixel beat 0-62
     - The macroblock is dropped. ``FRAMING_ERRORS`` counts one. The next beat is a descriptor
   * - ``pix_in_last`` missing on pixel beat 63
     - The macroblock is dropped. ``FRAMING_ERRORS`` counts one. Beats are then accepted and dropped up to and including the next beat with ``pix_in_last``, and the beat after it is a descriptor
   * - Context not enabled in its working copy, width 0, ``mb_x`` not below the width, base plus width above 768, ``qp`` above 51, ``avail_left`` or ``avail_topleft`` with ``mb_x`` 0, or ``avail_topright`` with ``mb_x`` equal to the width minus one
     - The macroblock is dropped after its 64 pixel beats. ``CONFIG_ERRORS`` counts one. A dropped macroblock takes no place in a pair
   * - A dropped candidate for B of another context
     - The window stays open and the next macroblock is the candidate. Its ``single`` has no effect, so A waits for the next macroblock
   * - A dependent candidate that then has a descriptor error or a framing error
     - A's pair is already closed, because a candidate with A's ``context`` closes it whatever its descriptor holds. The candidate is dropped after its beats, and the next macroblock opens the next pair. A descriptor beat with ``pix_in_last`` is not a candidate and closes no pair
   * - A framing error in a macroblock that also has a descriptor error
     - Counted once, in ``FRAMING_ERRORS``
   * - ``single`` on a macroblock that becomes B
     - No effect

A dropped macroblock changes no memory and no working copy, except that a
descriptor with ``first`` set always loads the working copy before it is
checked.

Registers
---------

The register file is on ``axi_clk``. Addresses are byte addresses of 32-bit
words. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A494D44
   * - 0x004
     - ``CONTROL``
     - RW
     - Bit 0 ``run``: writing 1 starts the core, writing 0 stops it. Reads give the core's state. A stop closes the pixel port only. Pairs that are complete run to their end. Bit 1 ``clear``: writing 1 clears ``STATUS`` and the three counters once. Reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``busy``: a pair is running or filling. It falls at the end of the last pair's slot 31, 8 cycles before that pair's last reconstructed row leaves. Bit 1 ``framing_error`` and bit 2 ``config_error``: sticky, set with their counters
   * - 0x00C
     - ``MB_COUNT``
     - RO
     - Macroblocks whose last reconstructed row has left, modulo 2^32
   * - 0x010
     - ``FRAMING_ERRORS``
     - RO
     - Framing errors, saturating at 2^32 - 1
   * - 0x014
     - ``CONFIG_ERRORS``
     - RO
     - Descriptor errors, saturating at 2^32 - 1
   * - 0x100 + 4c
     - ``CONTEXT[c]``, c = 0-15
     - RW
     - Bits 9:0 ``base`` column, bits 23:16 ``width`` in macroblocks, bit 31 ``enable``. Contexts in use at the same time must have disjoint column ranges, ``base`` to ``base + width - 1``

Reads and writes of other addresses are answered with SLVERR. A write to a
read-only register is ignored and answered with SLVERR. ``wstrb`` selects the
bytes written. Writes to ``CONTROL`` act on the written bits only when byte 0
is strobed.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

A transfer is taken in the cycle of its address handshake. The slave takes a
write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1 and no response
is outstanding. It then raises ``s_axi_awready`` and
``s_axi_wready`` together for one cycle. A write taken at ``axi_clk`` edge
``E`` raises ``s_axi_bvalid`` at edge ``E + 2``, which holds until
``s_axi_bready``. A read is taken when ``s_axi_arvalid`` is 1
and no read data is outstanding. ``s_axi_arready`` is 1 for one cycle and
``s_axi_rvalid`` rises at the next edge, ``E + 1``, until ``s_axi_rready``.
The read data is captured at that edge. A write response or read data is
outstanding up to and including the edge of its handshake. Read and write
channels are independent. A read taken in the same cycle as a write to
the same register returns the value from before the write.

The register file keeps the state of ``clk``'s domain reset, sampled at every
``axi_clk`` edge (``core_reset_seen``). ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready`` are 0 while ``axi_clk``'s domain is in reset or
``core_reset_seen`` is 1. A transfer that was taken just before the core
entered reset is answered with SLVERR as follows:

* A write taken at edge ``E`` is answered SLVERR when ``core_reset_seen`` is 1
  after edge ``E + 1`` or after edge ``E + 2``. Its ``CONTROL`` command acts at
  the ``clk`` edge between those two, so SLVERR means exactly that the command
  was lost. The rule applies to every address, so a ``CONTEXT`` write that took
  effect can also be answered SLVERR.
* A read taken at edge ``E`` is answered SLVERR, with ``s_axi_rdata`` 0, when
  ``core_reset_seen`` is 1 after edge ``E + 1``.

Commands to the core
~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL`` reaches the core as a single-cycle command on ``clk``
in the second ``clk`` cycle after the write is taken. It acts exactly once.
``pix_in_ready`` follows a ``run`` or stop command from the second ``clk`` edge
after the command acts. The event of ``MB_COUNT`` is the edge that puts the
macroblock's last reconstructed row on the port. The event of
``FRAMING_ERRORS`` and ``CONFIG_ERRORS`` is the edge that accepts the beat at
which the error shows, which is pixel beat 63 for a descriptor error or a
missing ``pix_in_last``. A ``clear`` that acts at the edge of a counter event
wins, and leaves the counter at 0 and the sticky bit clear. ``STATUS`` and the counters are ``clk``
registers read over AXI. They read 0 while ``clk``'s domain is in reset.

Working copies of contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core never reads ``CONTEXT[c]`` directly. It keeps a copy on ``clk`` and
loads it from ``CONTEXT[c]`` at the ``clk`` edge after the one that accepts a
descriptor of context ``c`` with ``first`` set. A write to ``CONTEXT[c]`` in
the middle of a frame therefore takes effect at the context's next ``first``
descriptor. A write changes its register at its address handshake, edge
``E + 1``. A write whose handshake is at the edge that accepts the descriptor,
or earlier, gives the copy the new value. One whose handshake is at the loading
edge leaves the copy with the old value. If ``axi_clk``'s domain is in reset at
the loading edge, or left it less than two ``clk`` cycles before, the copy is
loaded as disabled, and the macroblock is a descriptor error.

Resets
------

Each reset pin passes through a two-stage synchronizer on its own clock, for
assertion as well as release. A domain therefore enters reset at the second
rising edge of its clock after its pin falls, and leaves it at the second edge
after the pin rises (one edge later when the first stage resolves late). Both
clocks must run while a reset is asserted, and each pin must stay low for at
least four ``clk`` cycles. ``test_mode`` bypasses both synchronizers. In the
table, "during the reset" means while the domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Effect on
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
   * - Pixel input
     - ``pix_in_ready`` is 0 during the reset. Beats in flight are lost. After release the core is stopped until ``run`` is written
     - No effect
   * - Pairs and output streams
     - Pairs in flight are abandoned. Both ``valid`` outputs are 0 during the reset
     - No effect. Running frames continue with their working copies
   * - Working copies, counters, ``STATUS``
     - Cleared: every context is disabled until its next ``first`` descriptor
     - No effect
   * - Registers on ``axi_clk``
     - Kept. The AXI port takes no transfer while ``core_reset_seen`` is 1, and a write or read taken just before is answered SLVERR as given under AXI4-Lite timing
     - ``CONTEXT`` registers reset to 0. ``CONTROL.run`` still reads the core's state, which is unchanged. An AXI transfer is not taken during the reset. A write whose handshake came before the domain entered reset loses only its response: a ``CONTROL`` command still acts
   * - SRAM contents
     - Kept, but no later read uses a word written before the reset unless a new frame has written it
     - Kept

After ``rst_n`` the first macroblock of every context needs ``first`` set and
must not claim neighbors from before the reset. The first beat can be accepted
in the first cycle in which ``pix_in_ready`` is 1 after ``run`` is written. An
AXI transfer can be taken in the first ``axi_clk`` cycle in which
``axi_clk``'s domain is out of reset and ``core_reset_seen`` is 0.

Conflicts on one resource
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Neighbor read and write of one SRAM word
     - Cannot occur. Reads and writes use fixed cycles of each slot, and a word is always written at least 6 cycles before its first read (see :doc:`specification`, Neighbor memory schedule). A simulation assertion checks it
   * - AXI write of ``CONTEXT[c]`` and the core loading its copy
     - The copy is loaded one ``clk`` edge after its ``first`` descriptor is accepted. A write whose handshake is at the loading edge gives the copy the old value, one whose handshake is at the accepting edge or earlier the new value
   * - AXI read and write of one register in one cycle
     - The read returns the old value
   * - ``clear`` and a counter event in one cycle
     - The counter reads 0 afterwards
   * - Ingest write and slot reads of the input buffer
     - The ingest writes the half that no running pair reads. No order applies
