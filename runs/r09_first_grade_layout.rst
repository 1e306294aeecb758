===========================================
Run r09: first layout of the 1 GHz grade
===========================================

Run r09 is ``make grade-views FLOW_THREADS=8`` in the development tree on the
first integrated grade patch (commit ``b93a1a9``, the same RTL as the release
run), followed by a whole sign-off run (``-j 6``) and the grade's own checks.
The flow took 47 minutes from synthesis to the views, and the sign-off run 31
minutes. Pins were then still placed by the pin placer, and the sign-off
configuration still listed the binary pointer bits among the crossings.

Flow
====

The gate at global route (setup no worse than -10 ps after its repair) was
passed, and the ECO stage repaired the hold misses that routing left in
scan shift with 66 nets routed again.

==================================  ============  ============  ============
Stage                               Setup, SS     Hold, FF      Overflow
==================================  ============  ============  ============
Detailed placement (ideal clocks)   +1.6 ps       \-            \-
Clock tree and its repair           +4.0 ps       +10.0 ps      \-
Global route, after repair          +5.6 ps       +9.4 ps       0
Detailed route                      +4.6 ps       -3.5 ps       0, 0 DRC
ECO and final database              +4.6 ps       +7.4 ps       0, 0 DRC
==================================  ============  ============  ============

The block holds 47,449 cells (6,951 um2, 12.1% SLVT). The grade's netlist
starts at 56.4% utilization in the released outline, against 54.1% for
release 1.1.

Sign-off
========

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 104 s
         fail pins: 192 changes: ldpc_flush_ack (was M5 74.064 97.116 74.088 97.2, is M5 73.104 97.116 73.128 97.2), ...
         fail pin_order: 180 changes: ...
   PASS  slack        81 of 81 items passed, 205 s
   FAIL  crossings    15 of 16 items passed, 233 s
         fail synchroniser/u_desc_fifo.write_gray_q: u_desc_fifo.write_binary_q, u_result_fifo.write_binary_q: matches no crossing ...
   OPEN  sdc          30 of 33 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1814 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for downham_nfc_1ghz: run once with --record, and commit it
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 26 passed; failed: crossings, frozen, record; open: sdc

Every other check passed, slack in every mode at SS and FF included (setup
+4.6 ps, hold +5.5 ps), and so did equivalence with the grade's synthesis and
with its RTL, DRC, LVS, IR drop, coverage and mutants.

Diagnosis and fixes
===================

* **Pins.** ``place_pins`` orders the pins along each edge by the netlist, so
  the grade's netlist moved 192 of them. The grade's floorplan now sets every
  signal pin to its release 1.0 shape from ``grade_1ghz/flow/release_pins.tcl``,
  which ``grade_1ghz/flow/write_pins.tcl`` writes from the release 1.0
  floorplan (commit ``3a50a34``). The grade's floorplan then gave the same
  598 pin shapes as release 1.0.
* **Crossings.** In the grade's netlist no binary pointer bit crosses, so the
  grade's configuration lists the Gray pointers alone. A ``--only crossings``
  run then passed, 16 of 16.
* **Record.** ``signoff --record`` on this build wrote the grade's rows of
  ``runs/signoff.csv`` (commit ``4c27edf``).

Own checks
==========

=========================  ==========================================================
Check                      r09
=========================  ==========================================================
Rate switch, RTL           Plain and channel-reset runs pass. The core-reset run fails
                           with "1 of 2 resets asserted, 29 clock stops seen": its
                           second reset is planned in switch 30
Four-state reset           ``XPROP PASS`` on the RTL, ``XPROP FAIL`` on the netlist
                           (15,064 unknown values)
Scan shift                 ``SCAN PASS``, 8 chains, longest 1,280 flops
Clock tree, SS             Core 51.2 ps skew and 311.1 ps insertion, channel 23.6 ps
                           and 221.4 ps, ``clk_scan`` 51.2 ps (57.8 ps at FF)
SLVT share                 11.95% of 47,886 cells
Ready/busy                 60 ps in every mode
Completion unit            Latency 3 cycles, record gap 1 cycle; the reset_chan run
                           fails with no two records of one vector back to back
Stream slice               ``SLICE PASS``
=========================  ==========================================================

The rate switch's netlist form was not run, because the make rule stopped at
the RTL form. That rule now runs both forms, and the grade's own checks run
every check before they report (commit ``f163749``).
