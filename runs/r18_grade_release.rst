=============================================
Run r18: release run of the 1 GHz grade again
=============================================

Run r18 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``07e4829`` with an empty ``build/``, on the machine of r16 and
r17. The grade's RTL, constraints and flow are those of r14 and r16. The
commits since r16 add the program order test to ``make grade-own-checks``
and change documents and run records. It rebuilt the release 1.0 floorplan,
then the grade to its views, the whole sign-off run and the own checks, in
108 minutes with no stop. The make target ended with an error because of
the two listed own-check runs below.

Verdict
=======

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  crossings    16 of 16 items passed, 129 s
   PASS  slack        81 of 81 items passed, 173 s
   OPEN  sdc          30 of 33 items passed, 599 s
   PASS  rtl          6 of 6 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1537 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The open item is the ready/busy driving cell, the tool row of
``signoff/pending``, in the same three modes as before. The release bars
were not run on this build. On r16's build of the same design they ended
SIGNOFF FAIL on that item alone.

Results
=======

Every figure of the sign-off report equals r16's except the RTL
simulation time (36.9 s against 31.6 s). ``runs/worst_paths.py`` on r18's
reports wrote a file byte for byte equal to ``r13_worst_paths.txt``, and
the finishing stage printed the same line.

.. code-block:: text

   cells: 47530, cell area 6958.3 um2, SLVT 7482 (15.7%)

So setup is +10.1 ps at SS, hold +3.9 ps at FF in scan shift and +6.9 ps
in the functional modes, and power 87.0 mW at TT, as in the r16 record.
The GDS files of r16 and r18 differ in their header, which holds the time
of writing. The layout picture was not written again.

Own checks
==========

The four-state reset check passed on the RTL and the final netlist (1,892
output checks each, none unknown), and so did scan shift, the SLVT share,
ready/busy, the clock tree, the stream slice, the crossing restart model,
the core reset test and the program order test (48 offsets, closest 635
core cycles). Two runs failed, as in r09 to r16, and stay listed in
``signoff/pending``:

.. code-block:: text

   switch rtl core: error: 1 of 2 resets asserted, 29 clock stops seen
   switch netlist core: error: 1 of 2 resets asserted, 29 clock stops seen
   reset_chan: BENCH FAIL at 344822.093 ns: completion unit: no records of one vector were offered back to back
   reset_chan seeds: 12 of 15 seeds with back-to-back records, 23 cases, worst gap 1 cycles, worst latency 3 cycles over 462 cases

Beside the run
==============

The channel clock mux proof (``tests/chan_mux``, commit ``2896ada``) was
added after the run started and is not part of r18's make target. Run by
``make grade-chan-mux`` on the grade's sources, whose mux file is that of
release 1.0, it passed:

.. code-block:: text

   design      phases and enables: PASS
   design      switch each way within 300 steps: PASS
   mutant      (line 67, fast enable wait stuck at 1): PASS
   fast wait   (line 56, slow enable wait stuck at 1): FAIL, a failure expected
   CHAN_MUX PASS: the design keeps every phase, and the mutant keeps them too

The proof failed, as it must, on a copy whose fast-side enables change on
the slow clock. The crossing restart model passed on a copy with the Gray
zero test mutant of ``nfc_cdc_fifo.v`` planted, as on the design.

What failed or went unchecked
=============================

* ``sdc``, the ready/busy driving cell, a fault of the command.
* The rate switch ``core`` run and the completion unit ``reset_chan`` run
  (seed 1), as above.
* Five mutants survive the bench, as in r16. The channel mux one now has a
  proof that it keeps the interface's rules for the channel clock. The proof
  is of a model without cell delays at exact clock periods, and it also
  passes a copy whose fast-side enables change on the rising edge, a race
  that only cell delays show.
* The release bars, and releases 1.0 and 1.1, were not run again. Their
  last rebuild is r17, on commit ``eb2a911``, and no later commit changes
  their sources.
