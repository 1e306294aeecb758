=============================================
Run r13: release run of the 1 GHz grade
=============================================

Run r13 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``8ad637b`` with an empty ``build/``. It rebuilt the release 1.0
floorplan for the frozen pins, then the grade from synthesis to the views,
with the crossing restart, the descriptor register reset and the scan
output gates. The flow ran without a stop in 85 minutes. The first sign-off
run failed ``crossings`` on one unlisted crossing,
``u_desc_fifo.read_binary_q[2]`` into its pointer synchronizer, whose top
bit synthesis had merged with the Gray pointer's. The run was stopped,
commit ``28fa0f6`` (the crossing entry, with documents) was pulled into the
clone, and ``make grade-signoff`` ran again. No flow stage ran again, since
no flow input had changed, and the whole sign-off run and the own checks ran
on the same layout.

Verdict
=======

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  slack        81 of 81 items passed
   OPEN  sdc          30 of 33 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The one open item is the ready/busy driving cell, the tool row of
``signoff/pending``. The release bars (``signoff run ... --release -j 4``)
on the same build, under which a pending item fails, ended as below.

.. code-block:: text

   FAIL  sdc          30 of 33 items passed, 2538 s
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

Results
=======

==================================  ==================  ==================
Figure                              r13 (1 GHz)         r07 (850 MHz)
==================================  ==================  ==================
Setup, functional, SS / FF          +10.1 / +174.5 ps   +26.4 / +200.0 ps
Setup, scan shift, SS               +468.4 ps           +454.9 ps
Hold, functional, FF                +6.9 ps             +7.3 ps
Hold, scan shift, FF                +3.9 ps             +6.8 ps
Core skew / insertion, SS           33.4 / 299.9 ps     29.0 / 293.1 ps
Channel insertion, SS, both rates   219.6 / 219.4 ps    217.4 ps
``clk_scan`` skew, SS / FF          43.7 / 45.1 ps      29.0 / 35.4 ps
Placed cells                        47,973              44,177
SLVT share                          15.60%              13.98%
IR drop, VDD                        1.27%               1.46%
Workload power, TT                  87.0 mW             78.6 mW
DRC, router violations              0, 0                0, 0
==================================  ==================  ==================

Power at 1 GHz is 87.0 mW at TT, of which 73.9 mW is the macros' stated
figure, so it is an estimate. The worst setup path of the functional modes
runs from ``u_codec.u_read_slice.read_select_copy_q[0]`` through three
select buffers to ``ldpc_rd_data[44]`` (+10.1 ps), and the worst hold path
is in scan shift at FF (+3.9 ps). The worst path of each mode, corner and
check is in ``r13_worst_paths.txt``, written by ``runs/worst_paths.py``.
Coverage was 97.9% of lines and 96.1% of branches, and mutants 93.3% and
85.0%, with the four survivors of earlier runs and the reset copy mutant
(``signoff/pending``).

Own checks
==========

The four-state reset check passed on the RTL and on the final netlist
(1,892 output checks, none unknown), which settles review row G10. Scan
shift (8 chains, 1,281 x 5, 1,277, 572, 193, each through its ``scan_out``
gate), the SLVT share, the ready/busy transition in every mode, the clock
tree check, the stream slice test, the crossing restart model and the core
reset test (32 of 32 waiting results discarded, 128 vectors after the
resets) passed. The rate switch's ``core_mid`` run passed on RTL and
netlist, and the ``reset_chan_unit`` run of the completion check gave
latency 3 cycles and a record gap of 1 cycle over 1,073 back-to-back cases.
Two runs failed, as listed in ``signoff/pending``:

* Rate switch, ``core`` run, RTL and netlist: "1 of 2 resets asserted, 29
  clock stops seen", because its second reset is planned in switch 30.
* Completion unit, ``reset_chan`` run: no two records of one vector back to
  back.

Continuous integration failed on commit ``28fa0f6``. The placed check found
16 supply pins on no net, those of the eight scan output gates, which the
clock tree stage connected in this run. Commit ``b950166`` connects them in
the stitching script. That changes the place stage's input, so the layout
of this run was built before the fix, and a build from ``b950166`` was not
run to the end.
