=================================================
Run r19: the grade laid out with its two RTL mends
=================================================

Run r19 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``1b4a058`` with an empty ``build/``, on a new machine. That
commit changes the grade's RTL patch in two places, so the grade was laid
out again from synthesis:

* The channel sequencer takes a PHY word only as the answer to a read strobe
  of an earlier channel cycle. Before, it took every word with
  ``phy_dq_in_valid`` high in the read and drain steps of a phase, so a
  status phase could take a word that answered no strobe as its status, and
  a word before the read strobe ended the phase before the requested word
  had returned.
* A settings copy no longer restarts the shared guard and timeout tick
  counters. It only cuts a count above the new period. Before, each copy
  restarted both counters and held back the next tick, so ``BUS_WAIT``
  written every 30 to 50 ns held a guard of ``T_WB`` = 400 to 1,425 to 1,495
  core cycles, and writes every 300 to 600 ns held a busy timeout of
  ``BUSY_TIMEOUT`` = 16,000 to about 56,700 cycles.

A first form of the second mend only stopped the restart. The locked bench
failed on it in ``+test=errors`` (18 of 19 runs), because a copy that lowers
``BUSY_TIMEOUT`` from its reset value left the first timeout tick about 1 ms
away, so the page never timed out. The cut of the count mends that, and the
locked bench passed on the committed form (19 of 19 runs) before the run
started.

The release 1.0 floorplan took 3 minutes and the grade's flow to its views
and GDS 102 minutes, and the whole sign-off run followed in 48 minutes. The
make target stopped after the sign-off run, which failed, so the own checks
were run afterwards on the same build.

Verdict
=======

.. code-block:: text

   FAIL  crossings    15 of 16 items passed, 270 s
   PASS  frozen       4 of 4 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  slack        81 of 81 items passed, 352 s
   OPEN  sdc          30 of 33 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 2837 s
   PASS  rtl          6 of 6 items passed, 2880 s
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 28 passed; failed: crossings; open: sdc; not applicable: antenna, rebuilt, levels, faults

The crossings item that failed reads as below.

.. code-block:: text

   fail synchroniser/u_desc_fifo.write_gray_q: u_desc_fifo.read_binary_q: matches no crossing that an earlier entry has not taken

The synchroniser entry listed ``u_desc_fifo.read_binary_q`` because earlier
syntheses kept the merged top bit of the descriptor FIFO's read pointer
under the binary name. The synthesis of the mended RTL keeps it under the
Gray name (``read_gray_q[2]``, with ``read_binary_q[1:0]`` beside it), so
the binary name matched no crossing. Commit ``30de7c9`` takes it out of the
entry. ``signoff run ... --only crossings`` with that entry on r19's build
passed, 16 of 16 items. The ``sdc`` item is the ready/busy driving cell, the
tool row of ``signoff/pending``.

Results
=======

The figures below come from r19's sign-off report and the flow's reports.

==================================  ==================  ==================
Figure                              r19                 r18
==================================  ==================  ==================
Setup, functional, SS / FF          +4.9 / +155.9 ps    +10.1 / +174.5 ps
Setup, scan shift, SS / FF          +473.3 / +531.4 ps  +468.4 / +529.2 ps
Hold, functional, SS / FF           +27.0 / +8.1 ps     +31.2 / +6.9 ps
Hold, scan shift, SS / FF           +14.7 / +4.5 ps     +13.6 / +3.9 ps
Core skew / insertion, SS           51.2 / 317.5 ps     33.4 / 299.9 ps
Channel insertion, SS, both rates   218.5 / 218.7 ps    219.6 / 219.4 ps
``clk_scan`` skew, SS / FF          51.2 / 57.4 ps      43.7 / 45.1 ps
Synthesized cells                   40,193              40,016
Placed cells                        48,215              47,973
SLVT share                          14.93%              15.60%
Utilization                         65.9%               66.0%
IR drop, VDD                        1.34%               1.27%
Workload power, TT                  87.1 mW             87.0 mW
DRC, router violations              0, 0                0, 0
==================================  ==================  ==================

The worst setup path of the functional modes runs from the core reset
synchronizer (``u_clocks.u_core_reset.u_sync.data_out``) to
``ldpc_rd_valid``, +4.9 ps. The worst hold path is in scan shift at FF,
from ``u_regs.core_wdata[27]`` to ``u_bridge.data_q[27]``, both clocked by
``clk_scan``, +4.5 ps. Routing left no violation in any mode, so the ECO
stage copied the routed database. The finishing stage printed the line
below.

.. code-block:: text

   cells: 47772, cell area 6951.1 um2, SLVT 7197 (15.1%)

Coverage was 97.9% of lines and 96.1% of branches, and mutants 93.3% and
85.0%. The five survivors are those of r18, at the same lines
(``signoff/pending``). No mutant of the mended lines survived.

Own checks
==========

``make -k grade-own-checks THREADS=4`` ran on r19's build at commit
``30de7c9``, whose RTL, constraints and flow are those of ``1b4a058``. The
four-state reset check passed on the RTL and on the final netlist, and so
did scan shift, the SLVT share (7,197 of 48,215 cells), ready/busy with its
drive model check (305 inputs at the x4 buffer, 16 ready/busy bits at 60 ps,
each mode), the clock tree check and the stream slice test. The rate
switch's plain, ``core_mid`` and ``chan`` runs passed on RTL and netlist.
The completion unit's ``order``, ``errors``, ``reset_all`` and
``reset_chan_unit`` runs gave latency 3 cycles and a record gap of 1 cycle,
and the seeded ``reset_chan`` runs gave back-to-back records in 13 of 15
seeds (19 cases). The core reset, program order (closest 635 core cycles),
channel clock mux, PHY word and settings copy tests passed. The crossing
restart model stopped at its 600 s time-out at step 50 of 55, with 19
processes on the 15 cores, so it counts as failed in this run. The two
listed runs failed as before:

.. code-block:: text

   switch rtl core: error: 1 of 2 resets asserted, 29 clock stops seen
   switch netlist core: error: 1 of 2 resets asserted, 29 clock stops seen
   reset_chan: BENCH FAIL at 342982.093 ns: completion unit: no records of one vector were offered back to back

Tests of the mends
==================

``tests/phy_answer`` and ``tests/settings_copy`` were written beside the
run. Each was run on the grade's RTL before the mend, on the RTL of
releases 1.0 and 1.1, and on the mended RTL.

==========================================  ==================  ============
Case                                        Before the mend     Mended
==========================================  ==================  ============
Word after the status word                  status 83h          80h
Word before the read strobe, latency 2      status 83h          80h
Same, PHY latency 8                         83h, chip enable    80h
                                            rose with a word
                                            due
Word before a data-out phase's first read   CRC error flag      no error
Guard, ``T_WB`` = 400, bound 400 to 538     1,425 to 1,495      425 to 476
Timeout, 16,000, bound 16,000 to 17,042     56,713 to 56,844    16,150
==========================================  ==================  ============

Releases 1.0 and 1.1 fail both tests in the same way (release 1.1: status
83h in the three status cases, guard 1,372 and timeout 50,763 core cycles
at 1.176 ns). The ``settings_copy`` test also fails on the first form of
the tick mend described above (the page completed 80h after 60,851 cycles).

What failed or went unchecked
=============================

* ``crossings``, on a stale entry name, mended in ``30de7c9`` and passed
  alone on this build. The whole run with that entry is r20.
* ``sdc``, the ready/busy driving cell, a fault of the command.
* The rate switch ``core`` run and the completion unit ``reset_chan`` run
  (seed 1), as in every run since r09.
* Core skew rose from 33.4 to 51.2 ps and core insertion from 299.9 to
  317.5 ps, within the limits of 80 and 350 ps. Hold between registers in
  scan shift fell to 4.5 ps at FF, against 6.9 ps in r16.
* The crossing restart model timed out under load, as above.

A whole ``signoff run ... --record -j 8`` on r19's build at ``30de7c9``
ended ``SIGNOFF OPEN downham_nfc_1ghz (not signed off): 28 passed; open:
sdc`` (``record`` is not judged in a recording run) and wrote the grade's
rows of ``runs/signoff.csv``: setup +4.9 ps, hold +4.5 ps, 40,193
synthesized cells, 62,321 timed endpoints, 87.1 mW.
