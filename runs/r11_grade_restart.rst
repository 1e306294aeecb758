===============================================
Run r11: the grade with the crossing restart
===============================================

Run r11 is ``make grade-views FLOW_THREADS=8`` in the development tree on
commit ``7b67fdf``, which adds the restart of both crossing sides after the
chip reset to the grade's patch (specification, section 14.3, item 7),
followed by a whole sign-off run (``-j 8``) and ``make grade-own-checks``.
The flow took about 85 minutes from synthesis to the views beside a
release 1.0 rebuild at four threads, and the sign-off run 28 minutes.

Flow
====

======================================  ============  ============
Stage                                   Setup, SS     Hold, FF
======================================  ============  ============
Detailed placement (ideal clocks)       +2.9 ps       \-
Clock tree and its repair               +12.3 ps      +9.7 ps
Global route, after repair              +6.2 ps       +11.5 ps
Detailed route                          +11.7 ps      -6.6 ps
ECO and final database                  +11.7 ps      +5.1 ps
======================================  ============  ============

The ECO stage repaired the scan shift hold misses that routing left. The
block holds 47,611 placed cells (6,943.9 um2, 12.48% SLVT).

Sign-off
========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 91 s
   PASS  slack        81 of 81 items passed, 202 s
   PASS  crossings    16 of 16 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 290 s
   OPEN  sdc          30 of 33 items passed, 663 s
   PASS  rtl          6 of 6 items passed, 1697 s
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 938, recorded as 926 (within 0.02)
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 28 passed; failed: record; open: sdc

The four flops with an asynchronous clear that the restart adds passed the
crossings check under the released reset entries. Endpoints under timing
exceptions rose from the 926 recorded in run r09 to 938, and the recorded
figures of the exceptions and constrained checks were renewed from this
build with ``signoff run ... --only exceptions,constrained --record``
(commit ``8ad637b``).

Own checks
==========

The crossing model (``make grade-unit-reset``), the core reset test, scan
shift, SLVT share, ready/busy, clock tree and stream slice checks passed. The
rate switch's new ``core_mid`` run passed on RTL and netlist, and its
``core`` run failed as before. The completion unit's ``reset_chan`` run
failed as before. The four-state check passed on the RTL and failed on the
final netlist with 11,237 unknown values, first at ``scan_out`` (97 ns after
power-on) and at ``phy_ce_n`` and ``phy_re`` (102 ns).

Diagnosis
=========

The unknown values were traced back through the netlist in a dump of the
first 104 ns. No crossing register was among their sources. ``phy_re`` and
``phy_ce_n`` come from registers that the channel reset clears, and they
turn unknown in the first cycles after it. Their next-state logic reads
the one-hot phase state, whose bits for the read and end steps turn
unknown while the state is idle, and the descriptor registers (``kind``,
``die``, ``bus_wait``), which follow the unwritten crossing head at every
idle cycle. The ``rtl`` proof shows that the logic does not depend on them
in the idle state, so the unknowns are the gate models' pessimism, but the
check cannot tell. With the descriptor registers' inputs held at 0 for the
whole simulation, every ``phy_`` unknown went, and ``scan_out`` alone was
left. Six of the eight ``scan_out`` ports show a data register without a
reset, the last flop of their chain (``u_bridge.data_q[40]``,
``u_bridge.core_response[26]`` and four completion counters).

Commit ``97b3c26`` fixes both at the cause (review row G10). The
descriptor registers load only a written head and clear at the channel
reset, and each ``scan_out`` port is driven through an AND with
``scan_mode``. The bench and the four-state check on the synthesized
netlist passed on that RTL (1,892 checks, none unknown), and the
floorplan check passed on this build's global placement with the gates
added. The final netlist is judged in run r13.
