Verification
============

The reference model (``model/``) computes every output beat of the block from
the input beats and the context configuration, with the algorithms and the
pair rules of :doc:`specification` and :doc:`interface`. It writes the
testbench's vectors into ``tests/cases/``. The self-checking testbench
(``tb/``) drives the ports, compares every output beat with the vectors, and
measures the throughput and latency figures at the ports. It also judges
``pix_in_ready`` and every AXI output in every cycle in which
:doc:`interface` fixes their values, and checks that the fields of both east
streams hold their last value between beats.

A few checks hold in every run, whatever the case:

* Block ``k`` of A and block ``k`` of B leave one slot apart. Two row 0 beats
  with one block index one slot apart must therefore carry different contexts.
* Every output of a case must have left within 781 cycles of the last input
  beat (525 with 8-cycle slots). The last pair starts at most one pair period
  after that beat, so the limit is 5 + 384 + 31 x 12 + 17 + 3 cycles. A case
  that never finishes fails here instead of waiting for the stall limit.
* The testbench keeps its own two-flop model of the ``clk`` and ``axi_clk``
  reset synchronizers, in which each domain enters and leaves reset at the
  second edge of its own clock after its pin moves. The sign-off rules keep
  the testbench out of the design's hierarchy, so the model is judged at the
  ports only. While it has the ``clk`` domain in reset, ``pix_in_ready`` and
  both ``valid`` outputs must be 0, and the AXI monitor below takes
  ``core_reset_seen`` and the ``axi_clk`` domain's reset from it.
* Outside ``test_mode``, no output may change except at a rising edge of its
  own clock (``clk`` for the pixel and east ports, ``axi_clk`` for the AXI
  port). The reset runs drop their pins 0.3 ns after a clock edge, so an
  asynchronous assertion shows up at once.
* The AXI monitor keeps a model of ``core_reset_seen``. It expects the ready
  outputs to stay 0 while it is 1, ``s_axi_bvalid`` two edges after the edge
  that raised ``s_axi_awready``, SLVERR on a write when the model is 1 after
  either of those two edges, and SLVERR with ``s_axi_rdata`` 0 on a read when
  it is 1 after the edge that completes the read.

Vector files
------------

Each case ``NAME`` has six files of hexadecimal lines for ``$readmemh``. The
first line of each is a ``//`` comment that names the generator. Each line
after it starts with a tag digit, 1 for an entry, and the list ends with a
line whose tag is F (the rest of that line is 0).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Digits
     - Line layout (bit ranges of the line)
   * - ``NAME.cfg.hex``
     - 9
     - 35:32 tag, 31:0 value of ``CONTEXT[c]`` for the line's index ``c`` (16 entries)
   * - ``NAME.in.hex``
     - 10
     - 39:36 tag, 32 ``pix_in_last``, 31:0 ``pix_in_data``. One line per beat in order
   * - ``NAME.coef.hex``
     - 24
     - 95:92 tag, 91:88 context, 87:84 block, 81:80 row, 79:76 mode, 72 coded, 63:0 data
   * - ``NAME.recon.hex``
     - 12
     - 47:44 tag, 43:40 context, 39:36 block, 33:32 row, 31:0 data
   * - ``NAME.pairs.hex``
     - 17
     - 67:64 tag, 63:48 index in ``NAME.in.hex`` of the beat that closes the pair, 47:32 index of the pair's first beat, 31:16 number of coefficient beats of the pair, 15:0 number of reconstructed beats of the pair
   * - ``NAME.status.hex``
     - 9
     - 35:32 tag, 31:0 expected ``MB_COUNT``, ``FRAMING_ERRORS`` and ``CONFIG_ERRORS`` on lines 0-2 after the case

The expected beats are in the order in which they leave the block. The pairs
appear in order, and the beats of one pair are consecutive in both output
files, so a pair's last beats are found by counting. Unused bits are 0.

The model writes each case from a seed and a short description in
``model/cases.py``. Every case starts each context it uses with a ``first``
descriptor and claims only neighbors written within the case, so cases are
independent of whatever the memories held before.
Reference model
---------------

The reference model is ``model/zunyite_model.py``, a Python 3 program that
needs only the standard library. It takes the sixteen ``CONTEXT`` values and
the input beats of a case and returns every coefficient beat, every
reconstructed beat, the pairs and the three counters. The ingest checks the
framing, loads the working copy of a context at ``first``, checks the
descriptor against that copy and forms the pairs. The neighbor memories are
kept word for word in the layouts of the specification (bank words ``2g + h``,
mode fields at ``g[7:0]`` and ``g[9:8]``, context words ``4c`` to ``4c + 3``
with the corner pixel). A descriptor that claims its neighbors in an unusual
way therefore gets the values that the hardware reads.

Both macroblocks of a pair read the memories before either of them writes
back. The write-back after blocks 7, 11 and 15 is then applied in cycle order,
A before B. This is exact because, in the slot schedule, every read of a word
within a pair comes before the pair's writes to that word, and the previous
pair's writes have all landed.

The model stops with an error if a level or a dequantized coefficient leaves
16 bits signed, or an inverse transform value leaves 20 bits signed.

Run the self-test to check the model against known H.264 results:

::

   python3 model/zunyite_model.py --selftest

It checks hand-worked transforms and quantizer outputs, the intra rounding
offset, DC of 128 without neighbors, samples of the directional predictions,
mode coding and tie breaking, a flat macroblock with zero levels, a QP 0
round trip within one of the residual, the bank map and the pair rules. For
the pair rules it sends (44, 0) and then (0, 1) of one context, which claims
no neighbor inside (44, 0), and expects them in separate pairs. It also lets a
candidate of A's context with ``qp`` 52 and one with an early ``pix_in_last``
each close A's pair, and expects both to be dropped, the macroblock after each
to open the next pair, and a dropped candidate of another context to leave the
window open. It prints one line per check, ends with the counts and exits with
1 if any check fails.

To see how the model treated a case, print its pairs, dropped macroblocks and
block decisions:

::

   python3 model/zunyite_model.py --trace tests/cases/errors

Test cases
----------

``model/cases.py`` builds every case from a fixed seed. Run
``python3 model/cases.py`` to rewrite ``tests/cases/``, and
``python3 model/cases.py --check`` to build the cases in a temporary folder
and compare them with the files in ``tests/cases/``. The check fails if any
file differs or is missing.

The generator runs the model a second time on each case with random memory
contents and random working copies, and fails if any output changes, so a
case depends on nothing from before it. It also fails if a macroblock is left
waiting for a partner at the end.

In ``NAME.pairs.hex`` the first beat of a pair is the first beat of its
macroblock A. This is A's descriptor, or A's first pixel beat when its
descriptor closed the previous pair. The beat that closes a pair is the last
pixel beat of its last macroblock, or the descriptor of the dependent
candidate that closed A's window. The testbench takes the pair's start and the
reopening of the window from it. Beats of dropped macroblocks belong to no
pair.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 10 10 12 12

   * - Case
     - Beats
     - Macroblocks
     - Pairs
     - Alone
     - Framing errors
     - Descriptor errors
   * - ``workload``
     - 6240
     - 96
     - 48
     - 0
     - 0
     - 0
   * - ``one_context``
     - 845
     - 13
     - 13
     - 13
     - 0
     - 0
   * - ``slices``
     - 1040
     - 16
     - 9
     - 2
     - 0
     - 0
   * - ``b_then_a``
     - 1560
     - 24
     - 12
     - 0
     - 0
     - 0
   * - ``errors``
     - 2216
     - 20
     - 13
     - 6
     - 6
     - 11
   * - ``qp_sweep``
     - 3640
     - 56
     - 28
     - 0
     - 0
     - 0
   * - ``dependent``
     - 6240
     - 80
     - 80
     - 80
     - 0
     - 16
   * - ``wide_frame``
     - 3510
     - 54
     - 54
     - 54
     - 0
     - 0
   * - ``slice_start``
     - 2600
     - 40
     - 24
     - 8
     - 0
     - 0

``workload``
   Sixteen contexts, each a frame 3 macroblocks wide and 2 high, are sent
   round robin, so every pair holds two contexts and is full. QP rises from 0
   in context 0 to 51 in context 15. The content mixes noise, gradients, flat
   areas, edges and directional textures, and every mode and both values of
   ``coded`` occur. The base columns place frames across the bank boundaries
   at columns 128, 256 and 512 and on the last column, 767. The final
   macroblock has ``single`` set. It arrives as B, where the pair rules ignore
   the flag, so the last pair is full too. This is the run that measures
   throughput and latency.

``one_context``
   One context sends a frame 1 macroblock wide and 3 high, then 2 by 2, then
   3 by 2. Each frame opens with ``first`` and closes with ``single``, and the
   context is configured 3 wide for all three. Every macroblock runs alone,
   because its successor has its context or because it ends a frame.

``slices``
   One stream of 4 by 4 macroblocks is encoded as two slices, rows 0 and 1 in
   context 0 and rows 2 and 3 in context 1, sent macroblock by macroblock.
   Slice 1 opens with ``first`` and claims no top neighbor in its first row.
   The last macroblock of each slice has ``single`` set.

``b_then_a``
   Contexts 0 and 1, each 4 by 2, are sent in the order c0, c1, c1, c0, c0,
   c1, so A of every pair is the right neighbor of B of the pair before and
   reads the context words that B wrote after blocks 7 and 15. Both contexts
   then send a frame 1 wide and 4 high in the same order, so each A lies
   below the previous B and reads the bank words and mode fields that B wrote
   after blocks 11 and 15. These are the closest producers and consumers of
   the memory schedule.

``errors``
   Good macroblocks are mixed with each framing error (``pix_in_last`` on a
   descriptor, on pixel beat 20, and missing on pixel beat 63 with three more
   beats up to a ``pix_in_last``) and each descriptor error of
   :doc:`interface`. Several bad macroblocks of other contexts arrive as
   candidates for B while A waits and leave the window open. One of them is
   followed by a dependent candidate with ``mb_x`` beyond the width, which
   closes A's pair and is dropped. Context 5 then sends a chain of four
   macroblocks that claim the left, the top-right, the top-left or nothing, and
   each one runs alone. Between them, dependent candidates with ``qp`` 52, with
   ``pix_in_last`` on pixel beat 40 and without ``pix_in_last`` on pixel beat 63
   each close the waiting A's pair and are dropped. A descriptor of context 5
   with ``pix_in_last`` comes just ahead of the second of them and closes
   nothing. Dropped beats fall inside windows here, so the pair latency limit
   does not apply to this case.

``qp_sweep``
   Four contexts of 7 by 2 macroblocks carry every QP from 0 to 51, the low
   ones on macroblocks that have left and top neighbors. Solid, checkerboard,
   stripe and binary content placed against opposite levels gives levels up to
   1625 (the largest possible is 1632), dequantized coefficients up to 16326
   and inverse transform values up to 20992.

``dependent``
   Each of the sixteen contexts, 2 macroblocks wide, sends (0, 0), (1, 0), a
   macroblock at column 2 that the width rules out, (0, 1) and (1, 1), then a
   new frame whose (0, 0) has ``first`` set and claims its top-right. Every
   candidate after the first has A's context, so every macroblock runs alone
   and A's window is closed by a dependent candidate in every context, with and
   without ``first``. The candidate beyond the width closes the pair of (1, 0)
   and is dropped, so (0, 1) opens the next pair with its descriptor.
   The testbench sends this case in its AXI run, with register reads alongside.

``wide_frame``
   Context 9 is 45 macroblocks wide at base 100. Row 0 is sent in full, so
   (44, 0) is followed by (0, 1), which claims the top and the top-right but
   not the left. A column comparison would pair the two, and the context rule
   keeps them apart. The case then jumps to the end of the frame and sends
   (42, 28) to (44, 29) with ``single`` on (44, 29) alone. (44, 29) closes the
   pair of (43, 29) and then runs alone at once, with no descriptor after it,
   which the drain limit above checks. Every macroblock runs alone.

``slice_start``
   Two slices of one stream use context 0 at base 0 and context 1 at base 120,
   both 5 wide. Slice 1 starts at row 34. Its first macroblock claims no
   neighbor and carries ``first``, and it arrives right after slice 0's first
   macroblock, so the working copy is loaded on a descriptor that is neither
   at (0, 0) nor at the start of the stream. Both slices are sent twice, as
   two frames. Where two macroblocks of one slice follow each other, the first
   runs alone, so the case mixes full pairs with single ones.

Bench runs
----------

The sign-off configuration lists the runs below. Each one is started with
``tests/run_bench.sh`` and the plusargs shown, followed by ``+slot=12``. Set
``BENCH_OUT`` to build and run in a folder other than ``build/tb``. A run of
vectors given ``+then=CASE`` sends that case after its own, with the core
still running and no reset in between. The counters carry on from the first
case, so the second check of the counters expects the sum of both.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Plusargs
     - What the run adds to the checks above
   * - ``+test=workload``
     - Throughput and latency figures
   * - ``+test=one_context +then=wide_frame``
     - Both cases with beats back to back, so every macroblock runs alone
   * - ``+test=slices +then=slice_start``
     - Both cases with beats back to back, so a slice starts with ``first`` away from (0, 0) and the stream mixes full pairs with single ones
   * - ``+test=b_then_a``, ``qp_sweep``
     - The case of the same name with beats back to back
   * - ``+test=errors +gaps=50 +seed=5``
     - Framing and descriptor errors, with gaps in the input
   * - ``+test=axi``
     - Register map, SLVERR cases, ``wstrb``, held responses, ``CONTROL``, then ``dependent`` with reads alongside
   * - ``+test=core_reset``
     - ``rst_n`` falls in mid-pair while a block leaves. A read and a write held through the reset must be taken at the first ``axi_clk`` edge after the reset ends. A second case then runs, and the reset sweep below ends the run
   * - ``+test=axi_reset``
     - ``axi_rst_n`` falls while a write response waits. The response stays until the domain enters reset and is then lost. The first access after the release is taken at once. Two more resets then place a ``first`` descriptor on the edges around the core's own synchronizer, see below
   * - ``+test=context_write``
     - ``CONTEXT[1]`` is overwritten in the middle of context 1's frame in ``b_then_a``, and the running frame is unchanged. Writes beside two ``first`` descriptors then hit both edges of a copy load, see below
   * - ``+test=one_context +gaps=50 +seed=2``
     - Gaps in the input
   * - ``+test=b_then_a +gaps=50 +seed=3 +test_mode``
     - Gaps, with both reset synchronizers bypassed

All twelve runs together take about 3 s of simulation on Verilator, with
the build excluded.

In the reset sweep, ``rst_n`` falls around AXI accesses at 18 positions. You
can run it alone with ``+test=reset_sweep``. A write (``CONTROL`` and
``CONTEXT[c]`` in turn) and a read of ``ID`` are presented ahead of
``axi_clk`` edge X, and ``rst_n`` falls at 0.3 ns, 2.8 ns or 7.2 ns after
``clk`` edge X + j. The core enters reset at edge X + j + 2. The sweep expects
these answers, with ``s_axi_bvalid`` at X + 4 and ``s_axi_rvalid`` at X + 2
(both counted in ``clk`` edges):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - j
     - Access
     - Write
     - Read
   * - -4, -3
     - Held through the reset
     - OKAY
     - OKAY
   * - -2, -1
     - Taken at X
     - SLVERR
     - SLVERR, rdata 0
   * - 0, 1
     - Taken at X
     - SLVERR
     - OKAY
   * - 2, 3, 4
     - Taken at X
     - OKAY
     - OKAY

After each reset a new access is presented at once and must be taken at the
first ``axi_clk`` edge after the reset ends, and every ``CONTEXT`` write is
read back, since it takes effect even when it is answered SLVERR. The sweep
fails if it does not see both answers for writes and for reads. The core is
started ahead of every ``CONTEXT`` step, so the fall of ``pix_in_ready``
shows the ``clk`` edge at which the domain enters reset. Every ``CONTROL``
step starts from a stopped core, so that a lost command stays visible.

The SLVERR term for ``core_reset_seen`` one edge after the handshake cannot be
told from the term one edge later at the ports. A reset pin must stay low for
four ``clk`` cycles, so whenever the first term is 1 the second is 1 too.

At the end of ``axi_reset``, ``axi_rst_n`` falls twice more, 0.3 ns after
``clk`` edge X, with the core running and the pixel port idle. The core's copy
of that reset (``u_rst_sync_cfg``) asserts at edge X + 2, so a working copy
loaded at X + 2 is still enabled and one loaded at X + 3 is disabled. A copy
is loaded one edge after its descriptor is accepted. The first reset has a
bench macroblock with ``first`` and ``single`` accepted at X + 2, which must be
dropped as a descriptor error. The second has the first descriptor of
``one_context`` accepted at X + 1, and that case must then run as its vectors
give. ``CONFIG_ERRORS`` counts the bench macroblock at the end. A
synchronizer that asserts one edge early or late, or asynchronously, makes the
run fail, and so does a copy that is loaded at the accepting edge.

In ``context_write``, the garbage written to ``CONTEXT[1]`` in mid-frame has
``enable`` inverted and stays in the register until context 1's next frame.
The testbench holds the next ``first`` descriptor of context 0 until it can be
accepted at the ``clk`` edge between two ``axi_clk`` edges, and a garbage
write to ``CONTEXT[0]`` has its address handshake at the next ``axi_clk``
edge, which is the loading edge. The copy must keep the old value, so context 0's frame runs as
its vectors give. The register is then restored. The ``first`` descriptor of
context 1 is accepted at an ``axi_clk`` edge, and the write that restores
``CONTEXT[1]`` has its address handshake at that same edge. The copy must get the new value,
or context 1's frame is dropped. A copy that is loaded at the accepting edge
fails the second check, and one that is loaded after the loading edge fails
the first.

Four-state check
----------------

The testbench runs on Verilator, which has no unknown values. A short Icarus
Verilog simulation (``tests/fourstate/``) therefore checks that no control
output (``pix_in_ready``, both ``valid`` outputs and the AXI ready, valid and
response outputs) is ever X or Z once the resets have acted, and that no field
of a coefficient or reconstructed row is X or Z while its ``valid`` is 1. It
configures two contexts, starts the core and sends four macroblocks in three
pairs with a framing error between them, and then reads the counters back.
Every register without a reset starts unknown, so the run also shows that no
output depends on the value such a register holds when a reset ends. The
functional constraints rest their cut of the clear paths inside one clock on
this.

::

   tests/run_fourstate.sh
   tests/run_fourstate.sh --netlist LIST

Icarus cannot read the RTL's unpacked array parameters, so the script first
writes the RTL out as plain Verilog with Yosys (``read_slang``). With
``--netlist`` it simulates the files named in ``LIST``, one a line (a netlist
followed by the kit's ``sg13g2_udp.v`` and ``sg13g2_stdcell.v``, for which
``$PDK_ROOT`` may be written), in place of the RTL. ``--rtl LIST`` takes
another set of RTL files. The SRAM macros always take the kit's functional
models. The last line is ``fourstate: 1 passed, 0 failed`` when the check
passes. To see the check fail, remove the reset of ``run_q`` in ``axi_regs``
from a copy of the RTL in ``build/`` and pass the copy with ``--rtl``.
``pix_in_ready`` is then unknown from the release of ``rst_n`` on. A copy of
``coef_out`` whose block fields are never loaded fails the row check on all
256 coefficient rows.

Netlists
--------

Sign-off's gate-level check runs all twelve bench runs on the synthesized and
on the final netlist, from three random starts and from all ones. In runs R06,
R08, R10, R12, R13, R14, R15, R18 and R21 every run passed on both, so both fixed latencies (526
and 18 cycles) and the throughput hold on the final netlist. R12 is the first
with the per-pair select registers and the per-lane lambda registers. The
four-state check was run on the RTL only. The scan shift simulation
(``tests/run_scan_shift.sh``) shifted all eight chains of the routed R06, R08,
R10, R12, R13, R14, R15, R18 and R21 databases with both clocks at 40 ns and
passed. R18 and R21 are timed on the cells' Liberty revision 0.1.4.
Trial T12b, the last ECO round on B16's databases and not a clean checkout,
passed the gate-level check and the scan shift on its own final netlist.

Coverage and mutants
--------------------

The sign-off coverage check over the twelve bench runs reaches 100% of the
RTL lines (795 of 795) and 100% of its branches (273 of 273). Of the mutants
the sign-off check draws with its default seed, the benches catch 27 of 30
over all modules and 17 of 20 in control logic (bars 26 and 14). Two more were
set aside by the tool as changing only idle RAM pins. The six survivors
cannot be seen at the ports, and no better test was found for them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - Clock of the identity clock gate of macroblock B inverted (``nbr_store``)
     - The gated registers capture a value that is stable for the whole cycle, so capturing half a cycle early gives the same result
   * - Write clock of the input buffer inverted
     - Writes land half a cycle early, and the ingest never writes a word that the running pair reads
   * - ``blk_index == 0`` inverted in ``ident_load`` of ``nbr_store``
     - The column and context of a macroblock are then captured at blocks 1 to 15 instead of block 0. Those blocks carry the same values, and the registers are first read after block 5
   * - ``bank_data_valid_q`` in ``nbr_store`` not reset
     - Its first clock edge in reset clears it. Only a reset shorter than one cycle in test mode could leave one stale load, and every pair reloads those registers before reading them
   * - First input of the AXI reset synchronizer's bypass stuck at 1 in the configuration copy's synchronizer
     - In test mode the same reset holds the ``CONTEXT`` registers at 0, and they cannot be written before the copy counts as usable again
   * - ``cur_check_q`` of ``ingest`` inverted
     - The descriptor check and the column are then taken in every cycle except the one after the descriptor is recorded. The stale result lasts one cycle, and it is first used at pixel beat 63 of the macroblock

These are weaknesses of the bench in the sense that a fault of that kind would
go unnoticed, but each one also leaves the block's function unchanged.
