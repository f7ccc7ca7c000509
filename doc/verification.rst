Verification
============

The reference model (``model/``) computes every output beat of the block from
the input beats and the context configuration, with the algorithms and the
pair rules of :doc:`specification` and :doc:`interface`. It writes the
testbench's vectors into ``tests/cases/``. The self-checking testbench
(``tb/``) drives the ports, compares every output beat with the vectors, and
measures the throughput and latency figures at the ports.

Vector files
------------

Each case ``NAME`` has five files of hexadecimal lines for ``$readmemh``. Each
line starts with a tag digit, 1 for an entry, and the list ends with a line
whose tag is F (the rest of that line is 0).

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
     - 13
     - 51:48 tag, 47:32 index in ``NAME.in.hex`` of the pair's first beat, 31:16 number of coefficient beats of the pair, 15:0 number of reconstructed beats of the pair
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
