=====================================
Run r10: release run of the 1 GHz grade
=====================================

Run r10 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``3bfb259`` with an empty ``build/``. It rebuilt the release 1.0
floorplan for the frozen pins, then the grade from synthesis to routing. The
ECO stage stopped in its detailed route with DRT-1231 on a scan flop's SE pin
beside a new hold buffer, and the loop went on to the next mode, because the
staged flow rules ran without the top Makefile's shell settings. Commit
``2fa89a2`` (a routing retry on such a pin, as release 1.1's ECO does, and
the shell settings) and commit ``4c27edf`` (the grade's rows of
``runs/signoff.csv``) were pulled into the clone, and ``make grade-signoff``
ran again. Only the ECO stage and what follows reran, by their input
checksums.

Verdict
=======

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  slack        81 of 81 items passed, 171 s
   PASS  crossings    16 of 16 items passed, 237 s
   OPEN  sdc          30 of 33 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The one open item is the ready/busy driving cell, the tool row of
``signoff/pending``. The release bars (``--release``) were not run.

Results
=======

==================================  ==================  ==================
Figure                              r10 (1 GHz)         r07 (850 MHz)
==================================  ==================  ==================
Setup, functional, SS / FF          +12.2 / +183.2 ps   +26.4 / +200.0 ps
Setup, scan shift, SS               +467.1 ps           +454.9 ps
Hold, functional, FF                +5.1 ps             +7.3 ps
Hold, scan shift, FF                +4.8 ps             +6.8 ps
Core skew / insertion, SS           42.6 / 301.5 ps     29.0 / 293.1 ps
``clk_scan`` skew, SS / FF          42.6 / 48.1 ps      29.0 / 35.4 ps
Placed cells                        47,781              44,177
SLVT share                          11.94%              13.98%
IR drop, VDD                        1.21%               1.46%
Workload power, TT                  87.0 mW             78.6 mW
DRC, router violations              0, 0                0, 0
==================================  ==================  ==================

Power at 1 GHz is 87.0 mW at TT, of which 73.9 mW is the macros' stated
figure, so it is an estimate. The flow's figures were +14.3 ps setup before
the ECO stage, which repaired 18 nets in full rate and 52 in scan shift.

Own checks
==========

Scan shift (8 chains, 1,280 x 5, 1,279, 569, 193), the SLVT share, the
ready/busy transition in every mode, the clock tree check and the stream
slice test passed. Three checks failed, each listed in ``signoff/pending``:

* Rate switch, RTL and netlist: the shortest channel clock phase is 625 ps
  over 102,201 phases and 29 switches with no sector lost, and the channel
  reset runs pass. The core-reset run asserts its first reset and fails with
  "1 of 2 resets asserted, 29 clock stops seen", because its second reset is
  planned in switch 30.
* Four-state reset: ``XPROP PASS`` on the RTL, 15,064 unknown values on the
  final netlist.
* Completion unit: latency 3 cycles over 77 cases and record gap 1 cycle over
  108 cases, and the reset_chan run fails with no two records of one vector
  back to back.

The completion unit check on release 1.1, which no earlier run made, gave
3 cycles over 78 cases and a record gap of 1 cycle over 112 cases with
``make cpl-run CPL_DESIGN_JSON=build/eco/design.json``.
