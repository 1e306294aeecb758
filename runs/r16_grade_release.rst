=============================================
Run r16: release run of the 1 GHz grade
=============================================

Run r16 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``eb66189`` with an empty ``build/``, on a new machine (Debian 13)
whose cache held no earlier build. It rebuilt the release 1.0 floorplan for
the frozen pins, then the grade from synthesis to the views, then the whole
sign-off run and the own checks, with no stop and nothing pulled in. The
grade's RTL, constraints and flow are those of run r14 (commit ``7b63f1a``).
The commit adds the seeded ``reset_chan`` runs of the completion unit check
(``tests/cpl/run_cpl.sh``), which r14 did not run, and the records of r14 and
r15. The flow took 55 minutes, the sign-off run 26 and the own checks 19.

Every figure of the r14 record is the same in r16. ``runs/worst_paths.py`` on
r16's reports wrote a file byte for byte equal to ``r13_worst_paths.txt``,
the routed picture written from r16's database is byte for byte
``layout_1ghz.png``, and the figures line of the ``record`` check equals the
grade's rows of ``signoff.csv`` to the printed digits, so neither file was
written again.

Verdict
=======

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  crossings    16 of 16 items passed, 128 s
   PASS  slack        81 of 81 items passed, 200 s
   OPEN  sdc          30 of 33 items passed, 881 s
   PASS  rtl          6 of 6 items passed, 1499 s
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The sdc check was tried again under command 1.6d. The one open item is still
the ready/busy driving cell, the tool row of ``signoff/pending``: "phy_rb_n[0],
phy_rb_n[10], phy_rb_n[11] and 13 more: no set_driving_cell for both edges,
min and max" in each of the three modes, as in r08, r11, r13 and r14. The
release bars (``signoff run ... --release -j 4 --out build/signoff_release``)
on the same build, under which a pending item fails, ended as below.

.. code-block:: text

   FAIL  sdc          30 of 33 items passed, 1556 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

Results
=======

The figures below come from r16 and equal those of r14.

==================================  ==================  ==================
Figure                              r16 (1 GHz)         r07 (850 MHz)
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

The worst setup path of the functional modes runs from
``u_codec.u_read_slice.read_select_copy_q[0]`` to ``ldpc_rd_data[44]``
(+10.1 ps), and the worst hold path is in scan shift at FF (+3.9 ps).
Power is 87.0 mW at TT, of which 73.9 mW is the macros' stated figure, so it
is an estimate. Coverage was 97.9% of lines and 96.1% of branches, and
mutants 93.3% and 85.0%, with the same five survivors as r14
(``signoff/pending``).

Own checks
==========

The four-state reset check passed on the RTL and on the final netlist
(1,892 output checks each, none unknown). Scan shift passed on 8 chains
(3,857 bits checked), and so did the SLVT share (7,482 of 47,973 cells), the
ready/busy transition (16 bits at 60 ps in each mode, no driving cell), the
clock tree check, the stream slice test (20,000 words), the crossing restart
model and the core reset test. The rate switch's plain, ``core_mid`` and
``chan`` runs passed on RTL and netlist (shortest phase 625 ps over 102,201
phases, 29 switches). The completion check's ``order``, ``errors``,
``reset_all`` and ``reset_chan_unit`` runs gave latency 3 cycles and a record
gap of 1 cycle (1,073 back-to-back cases in ``reset_chan_unit``).

The seeded ``reset_chan`` runs, new in this run, gave latency 3 cycles in all
15 seeds and back-to-back records of one vector at a gap of 1 cycle in 12 of
them (23 cases), the figures of the probe runs beside r14. Seeds 2, 8 and 14
offered no two records of one vector back to back. The script fails the
seeded runs only if no seed gives such a case, so they passed.

Two runs failed, as in r09 to r14, so the make target ended with an error.
Both stay listed in ``signoff/pending``:

* Rate switch, ``core`` run, RTL and netlist: "1 of 2 resets asserted, 29
  clock stops seen", because its second reset is planned in switch 30.
* Completion unit, ``reset_chan`` run of the locked bench (seed 1): no two
  records of one vector back to back (0 cases).

Beside the run
==============

The program order test (``tests/program_order``, commit ``3a041b1``) was
written after the run and is not part of r16's make target. Run by
``make grade-program-order`` on the grade's RTL, which that commit leaves as
in r16, it passed:

.. code-block:: text

   PROGRAM_ORDER PASS: 48 offsets tried, 48 passed, a take into buffer 0 waiting on the same die's buffer 1 in 48, take on the data-in result edge in 0, closest 635 core cycles, 29 s

It also passed on a copy with the buffer order mutant planted, and failed on
a copy whose buffer 0 wait flag never clears (3 of 3 offsets, programs not
completed within their bound). The mutant stays listed.

Continuous integration (``.ci/run``) passed on a clean clone of ``2a470ca``
with an empty ``HOME`` and no lock beside the clone, in 531 s, beside the
release bars run. The sign-off command reported the lock check as not
applicable there.

The ``sdc`` check was run once more on r16's build on 2026-12-24, alone
(``signoff run signoff/downham_nfc_1ghz.toml --only sdc``, version 1.6d,
863 s), and gave the same three items on the ready/busy driving cell.

Hold margin for flat timing at the chip
---------------------------------------

Hold inside a block can read a few picoseconds worse when the chip times it
flat, so r16's final database was timed again at FF with one corner loaded
(``openroad`` with the final SPEF and each mode's SDC, after the session,
not part of the make target). That session gave the sign-off figures
exactly, 3.92 ps in scan shift and 6.91 ps in both functional modes. With
SS and FF loaded together, as in the flow's ECO stage, scan shift read
4.92 ps, 1 ps better than sign-off. The 400 worst hold paths of each mode
split as below.

.. code-block:: text

   scan_shift  ldpc_wr_tag[7] -> u_codec.u_word_slice.entry_data_q[0][71]/D        3.92 ps
   scan_shift  reg_wdata[18] -> u_regs.busy_timeout_q[18]/D                         4.27 ps
   scan_shift  u_chan_seq.prog_word[50] -> u_chan_seq.read_fifo_write_data[4]/SI    6.91 ps
   full_rate   u_chan_seq.prog_word[50] -> u_chan_seq.read_fifo_write_data[4]/SI    6.91 ps
   full_rate   reg_wdata[18] -> u_regs.busy_timeout_q[18]/D                        11.17 ps

Every path under 6.9 ps starts at an input port in scan shift, where the
tester's minimum input delay of 0 ps sets the margin, and no register to
register path is under 6.9 ps in any mode. No hold margin stage was added,
and ``doc/integration.rst`` (section 12) gives the figures to the chip.

What failed or went unchecked
=============================

* ``sdc``, the ready/busy driving cell, a fault of the command.
* The rate switch ``core`` run and the completion unit ``reset_chan`` run,
  as above.
* Five mutants survive the bench, the four of earlier releases and the reset
  copy mutant. Their reasons rest on reading and simulation, not on a proof.
* The program order test has weak points of its own. Its completion bound
  holds an allowance of 64 core cycles per phase and per page that no
  specification figure gives, because the specification states no crossing
  latency. It reaches the two-buffer case only through the codec model's
  hold of the program words after the 40th, on dies 2 and 5, and every
  offset lands in the same pattern. Its figures read RTL names, so it has
  no netlist form.
* Releases 1.0 and 1.1 were not rebuilt in this run. Their last rebuild is
  r15, on commit ``7b63f1a``. The commits since change no RTL, bench,
  constraint, flow, ECO or sign-off configuration file.
