R03 Pairing decision at the pixel port
======================================

R02's worst path ran from ``pix_in_data`` (3.0 ns input budget) through the
pairing decision into ``u_ingest.ready_q``. The candidate checks added one to
the port's ``mb_x`` before comparing it with A's column and with the
context's width. Commit 3bbce7c moves those adders to the register side
(A's column plus and minus one, the width minus one, with guards at columns
0 and 255), so the port's bits meet only comparators. The bench passes all
twelve runs and the sign-off mutants and coverage are unchanged.

The placement was rerun by CI's own flow on a clean clone of 3bbce7c
(``.ci/run``, 8 min 42 s in all, place stage 353 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - WNS, ns
     - -0.151
     - -0.203
   * - TNS, ns
     - -0.639
     - -1.342
   * - Worst endpoint
     - ``u_ingest.ready_q``
     - ``u_nbr_store.bank_enable_q[3]``
   * - Worst bank-to-read-register slack, ns
     - +0.138
     - +0.134
   * - Utilization
     - 51.3%
     - 51.6%

The ingest paths are gone from the failing list. The worst path now starts at
``pix_in_valid`` and crosses from the west pins to the bank column through the
early start of the first neighbor reads, which must be decided in the cycle
of a pair's last beat because the pair starts five cycles later
(``excerpts/r03_place_timing.txt``). About 0.7 ns of it is one buffered wire
across the die. Starting those reads from registered state alone, without the
port's valid, is the next RTL fix. Both figures stay within the placed target
of -0.375 ns.
