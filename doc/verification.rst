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
round trip within one of the residual, the bank map and the pair rules. It
prints one line per check, ends with the counts and exits with 1 if any check
fails.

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
     - 12
     - 11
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
     - 1976
     - 20
     - 13
     - 6
     - 3
     - 9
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
   because its successor depends on it or because it ends a frame, except that
   the rule pairs column 2 of row 0 with column 0 of row 1 in the last frame.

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
   :doc:`interface`. Several bad macroblocks arrive as candidates for B while A
   waits, and one dropped candidate is followed by a dependent one. Context 5
   then forms a chain whose links are made by the left, the top-right and the
   top-left claim alone. Dropped beats fall inside windows here, so the pair
   latency limit does not apply to this case.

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
   candidate after the first is dependent on A, by the left, the top-right,
   the left and the top-right claim in turn, so every macroblock runs alone and
   A's window is closed by a dependent candidate in every context, with and
   without ``first``. The candidate beyond the width is dropped while A waits.
   The testbench sends this case in its AXI run, with register reads alongside.

Four-state check
----------------

The testbench runs on Verilator, which has no unknown values. A short Icarus
Verilog simulation (``tests/fourstate/``) therefore checks that no control
output (``pix_in_ready``, both ``valid`` outputs and the AXI ready, valid and
response outputs) is ever X or Z once the resets have acted. It configures two
contexts, starts the core and sends four macroblocks in three pairs with a
framing error between them, and then reads the counters back.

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
``pix_in_ready`` is then unknown from the release of ``rst_n`` on.

Coverage and mutants
--------------------

The sign-off coverage check over the twelve bench runs reaches 100% of the RTL
lines and 100% of its branches. Of the mutants the sign-off check draws with
its default seed, the benches catch 28 of 30 over all modules and 18 of 20 in
control logic (bars 26 and 14). The four survivors cannot be seen at the
ports, and no better test was found for them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - Clock of the identity clock gate of macroblock B inverted (``nbr_store``)
     - The gated registers capture a value that is stable for the whole cycle, so capturing half a cycle early gives the same result
   * - Write clock of the input buffer inverted
     - Writes land half a cycle early, and the ingest never writes a word that the running pair reads
   * - ``bank_data_valid_q`` in ``nbr_store`` not reset
     - Its first clock edge in reset clears it. Only a reset shorter than one cycle in test mode could leave one stale load, and every pair reloads those registers before reading them
   * - First input of the AXI reset synchronizer's bypass stuck at 1 in the configuration copy's synchronizer
     - In test mode the same reset holds the ``CONTEXT`` registers at 0, and they cannot be written before the copy counts as usable again

These are weaknesses of the bench in the sense that a fault of that kind would
go unnoticed, but each one also leaves the block's function unchanged.
