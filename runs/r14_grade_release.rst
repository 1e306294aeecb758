=============================================
Run r14: release run of the 1 GHz grade
=============================================

Run r14 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``7b63f1a`` with an empty ``build/``, on a new machine whose cache
held no earlier build. It rebuilt the release 1.0 floorplan for the frozen
pins, then the grade from synthesis to the views, then the whole sign-off
run and the own checks, with no stop and nothing pulled in. The commit holds
the crossing entry of ``28fa0f6`` and the scan output gate supplies of
``b950166``, which run r13 took in after its flow or not at all. The flow
took 53 minutes, the sign-off run 24 and the own checks 16.

The figures of the r13 record (setup, hold, skew, insertion, cells, SLVT
share, IR drop and power) are the same in r14, and so is the worst path of
every mode, corner and check: ``runs/worst_paths.py`` on r14's reports
wrote a file byte for byte equal to ``r13_worst_paths.txt``, which therefore
stands for both runs and was not committed again. The routed picture
written from r14's database is byte for byte ``layout_1ghz.png``. No other
figure of the two runs was compared. After the run, ``signoff run ...
--record`` on the same build wrote the grade's rows of ``signoff.csv`` from
its figures.

Verdict
=======

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  crossings    16 of 16 items passed, 169 s
   PASS  slack        81 of 81 items passed, 207 s
   OPEN  sdc          30 of 33 items passed, 977 s
   PASS  rtl          6 of 6 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The one open item is the ready/busy driving cell, the tool row of
``signoff/pending``: the sdc check reports "phy_rb_n[0], phy_rb_n[10],
phy_rb_n[11] and 13 more: no set_driving_cell for both edges, min and max"
in each of the three modes, as in r08, r11 and r13 under command 1.6d. The
release bars (``signoff run ... --release -j 4 --out build/signoff_release``)
on the same build, under which a pending item fails, ended as below.

.. code-block:: text

   FAIL  sdc          30 of 33 items passed, 1785 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

Results
=======

==================================  ==================  ==================
Figure                              r14 (1 GHz)         r07 (850 MHz)
==================================  ==================  ==================
Setup, functional, SS / FF          +10.1 / +174.5 ps   +26.4 / +200.0 ps
Setup, scan shift, SS / FF          +468.4 / +529.2 ps  +454.9 ps (SS)
Hold, functional, SS / FF           +31.2 / +6.9 ps     +7.3 ps (FF)
Hold, scan shift, SS / FF           +13.6 / +3.9 ps     +6.8 ps (FF)
Core skew / insertion, SS           33.4 / 299.9 ps     29.0 / 293.1 ps
Channel insertion, SS, both rates   219.6 / 219.4 ps    217.4 ps
``clk_scan`` skew, SS / FF          43.7 / 45.1 ps      29.0 / 35.4 ps
Placed cells                        47,973              44,177
SLVT share                          15.60%              13.98%
IR drop, VDD                        1.27%               1.46%
Workload power, TT                  87.0 mW             78.6 mW
DRC, router violations              0, 0                0, 0
==================================  ==================  ==================

The functional modes have the same figures in ``full_rate`` and
``compat_rate``. Power at 1 GHz is 87.0 mW at TT, of which 73.9 mW is the
macros' stated figure, so it is an estimate. The worst setup path of the
functional modes runs from ``u_codec.u_read_slice.read_select_copy_q[0]``
through three select buffers to ``ldpc_rd_data[44]`` (+10.1 ps), and the
worst hold path is in scan shift at FF (+3.9 ps), after the ECO stage had
fixed the -3.4 ps left by routing there. Coverage was 97.9% of lines and
96.1% of branches, and mutants 93.3% (28 of 30, 2 proved equivalent) and
85.0% (17 of 20). The survivors are the four of earlier runs and the reset
copy mutant (``signoff/pending``).

Own checks
==========

The four-state reset check passed on the RTL and on the final netlist
(1,892 output checks each, none unknown). Scan shift passed on 8 chains
(1,281 x 5, 1,277, 572, 193; 3,857 bits checked), and so did the SLVT share
(7,482 of 47,973 cells), the ready/busy transition (16 bits at 60 ps in each
mode, no driving cell), the clock tree check, the stream slice test (20,000
words), the crossing restart model (four properties at depth 55) and the
core reset test (32 of 32 waiting results discarded, 128 of 128 vectors
after the resets, on each seed). The rate switch's plain, ``core_mid`` and
``chan`` runs passed on RTL and netlist (shortest phase 625 ps over 102,201
phases, 29 switches), and the completion check's ``order``, ``errors``,
``reset_all`` and ``reset_chan_unit`` runs gave latency 3 cycles and a
record gap of 1 cycle (1,073 back-to-back cases in ``reset_chan_unit``).
Two runs failed, as in r09 to r13, so the make target ended with an error.
Both stay listed in ``signoff/pending``:

* Rate switch, ``core`` run, RTL and netlist: "1 of 2 resets asserted, 29
  clock stops seen", because its second reset is planned in switch 30.
* Completion unit, ``reset_chan`` run: no two records of one vector back to
  back (0 cases).

Probes of the two failures
==========================

Beside the run, both failures were traced in RTL simulations with probe
copies of the benches outside the repository.

* The rate changes come from the section of the bench's ``rate_switch`` test
  in which other-rate work waits while the last read returns its words. Its
  rate groups alternate as the core and channel work interleave, so the
  count follows the core period. Release 1.1's RTL changed rate 29 times in
  the plain run and 30 times in the ``core`` run, and its ``core`` run
  passed. The grade's RTL changed rate 29 times in both, so switch 30 is
  never reached on the grade.
* Release 1.1's RTL gave five back-to-back cases in the ``reset_chan`` run.
  Each is the status of two pages of one vector aborted together by one
  channel reset: one case in the erase and data-out section, and four in
  the section of four resets in data-out phases. On the grade the same
  resets fall at other points of the traffic. Two of the four abort no page
  and two abort one page each, and the run aborts 9 pages against 22 on
  release 1.1. A reset in a data-out phase aborts no page by itself, because
  the lost phase is issued again (specification, section 5). The bench's
  own checks of that run pass on the grade.

After the run, on the RTL of commit a66db96 (the grade's RTL unchanged
since 7b63f1a), the same probe builds were run with the core period of the
other release exchanged (``+period_ns``), to part the clock from the RTL.

=================================  =====================  =====================
Run                                Release 1.1 RTL        Grade RTL
=================================  =====================  =====================
Switch ``core``, 1.176 ns          30 switches, pass      29 switches, fail
Switch ``core``, 1.000 ns          29 switches, fail      29 switches, fail
Switch plain, 1.176 / 1.000 ns     29 / 29 switches       29 / 29 switches
``reset_chan`` seed 1, 1.176 ns    5 cases, 22 aborted    2 cases, 13 aborted
``reset_chan`` seed 1, 1.000 ns    1 case, 10 aborted     0 cases, 9 aborted
=================================  =====================  =====================

Release 1.1's own RTL at 1 GHz reaches no switch 30 either, so the
``core`` run's plan holds only for release 1.1 at 850 MHz. In the
``reset_chan`` run the count of back-to-back cases follows the aborted
pages, which fall from 22 to 10 on release 1.1 and from 13 to 9 on the
grade when the core period goes from 1.176 ns to 1.000 ns, and the grade
passes that run at 1.176 ns. Every other check of those runs passed in all
eight.

These probes rest on simulation and reading. Neither was turned into a
change of the tests, which stay as they are.
