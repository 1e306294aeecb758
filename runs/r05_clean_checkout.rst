=======================================
Run r05: sign-off from a clean checkout
=======================================

Run r05 is ``make signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone of
commit ``308e832`` with an empty ``build/``. It ran every stage from synthesis
to the GDS and views, the ECO stage, the whole sign-off run and the project's
own checks in one go, in 153 minutes, and exited 0. The scripts are those of
run r04 with the faster bench and the completion-unit checks added, and every
tree and timing figure came out the same as in r04.

Verdict
=======

The whole sign-off run ended as below. The one open item is the ready/busy
driving cell, listed in ``signoff/pending`` as a fault of the command.

.. code-block:: text

   OPEN  sdc          30 of 33 items passed, 1307 s
         fail driver/full_rate: phy_rb_n[0], phy_rb_n[10], phy_rb_n[11] and 13 more: no set_driving_cell for both edges, min and max
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks all passed on the same layout: ``SWITCH PASS`` on the
RTL and the final netlist (625 ps shortest phase over 102,659 phases and 29
switches, and two core resets and three channel resets inside switches with
no sector unaccounted), ``XPROP PASS`` (1,893 checks), ``SCAN PASS`` on the
final database (eight chains, 3,665 bits), ``CPL PASS``, the clock tree check,
the SLVT share and the ready/busy transition in every mode.

Results
=======

The figures against r03 are these. Slack is in ps and the worst of the modes
named.

==================================  =================  =================
Figure                              r03                r05
==================================  =================  =================
Setup, full and compat rate, SS     +30.6              +41.9
Setup, full and compat rate, FF     \-                 +200.0
Setup, scan shift, SS               +459               +454.9
Hold, full and compat rate, SS/FF   \- / +7.1          +32.8 / +8.8
Hold, scan shift, SS/FF             \- / +6.2          +19.1 / +5.6
``clk_scan`` skew, SS/FF            168.7 / 126.1      28.9 / 35.4
``clk_core`` insertion (skew), SS   294.0 (29.7)       293.1 (28.9)
``clk_chan`` insertion (skew), SS   217.3 (24.6)       217.4 (23.9)
Static drop VDD / VSS               1.46% / 1.05%      1.46% / 1.05%
SLVT share                          14.0%              14.11%
Placed cells                        44,062             43,822
Utilization (routed)                63.0%              62.27%
Workload power, TT                  78.6 mW            78.6 mW
Global route overflow               0                  0
Detailed route violations           0                  0
==================================  =================  =================

The tree stage balanced the scan clock as in r04 (168.6 ps of spread before
the delay cells and 32.5 ps after, with 7 cells on the channel leg and 9 on
the register leg, and 16 ``*_scan_delay_*`` cells in the final database). The
ECO stage found no violation in the functional modes and one in scan shift.

.. code-block:: text

   full_rate before ECO         setup wns     40.0 ps  tns        0.0 ps  hold wns      8.8 ps  tns        0.0 ps
   full_rate: no violation, database unchanged
   scan_shift before ECO        setup wns    454.9 ps  tns        0.0 ps  hold wns     -2.2 ps  tns       -2.2 ps
   [INFO RSZ-0032] Inserted 11 hold buffers.
   scan_shift: 22 nets rerouted

The completion-unit checks measured 3 core cycles from the last page status
to ``cpl_valid`` (limit 5) and 1 cycle between records of one vector (limit 1)
in four tests.

Worst paths
===========

The worst path of each mode at SS and FF is in ``r05_worst_paths.txt``, with
the lines of each path. They are these.

===========  ======  ======  ==========  ===============================================================
Mode         Check   Corner  Slack (ps)  Path
===========  ======  ======  ==========  ===============================================================
functional   setup   SS      +41.9       core reset synchronizer to ``cpl_valid`` (590 ps output budget)
functional   setup   FF      +200.0      the same path
functional   hold    SS      +32.8       ``u_completion.count_word`` to ``counts`` of die 15
functional   hold    FF      +8.8        ``u_codec.output_entry[2]`` to ``[1]``, scan input pin
scan shift   setup   SS      +454.9      fast branch enable to its clock gate in the channel mux
scan shift   setup   FF      +522.6      the same path
scan shift   hold    SS      +19.1       ``reg_addr[2]`` to ``u_regs.core_op[0]``
scan shift   hold    FF      +5.6        ``cmd_data[4]`` to ``u_intake.current_count[2]``
===========  ======  ======  ==========  ===============================================================

The setup margin is limited by the core reset. The synchronizer output
launches at 284 ps and crosses 11 buffer and gate levels (about 505 ps) on
its way to the ``cpl_valid`` gate, so the path holds only 42 ps after the
590 ps budget. The hold margin is limited at FF by short scan-input hops
between neighbouring flops (8.8 ps) and by port inputs in scan shift, where
the 0 ps minimum budget meets the early ``clk_scan`` arrival at the capturing
flop (5.6 ps).

What failed or went unchecked
=============================

* ``sdc``, the ready/busy driving cell, a fault of the command
  (``signoff/pending``).
* The bench runs took 48 s together in this run, against the 40 s that the
  command notes, with other checks beside them. They took 43 s in a run of
  the bench alone while the flow ran beside it, and 46 s in ``.ci/run`` on a
  clean clone of commit ``3d11d9e``, which passed in 27 minutes. The cut
  from about 42 s to 25 s was measured on an idle machine and does not hold
  under the load of a sign-off run.
* Four mutants survive the bench: one of 30 in the whole draw
  (``rtl/nfc_chan_clock_mux.v:67``, ``!fast_stage2_q`` stuck at 1) and three
  of 20 in the control draw (``rtl/nfc_buffer_track.v:173``,
  ``rtl/nfc_cdc_fifo.v:144`` and ``rtl/nfc_codec_port.v:438``). Each needs a
  better test.
* The completion-unit checks run in a top of their own, four tests long,
  because the sign-off bench may not reach inside the block.
* The scan clock legs are sized from arrivals at SS, so at FF the legs land
  early and the spread is wider (35.4 ps).
* Paths that touch the SRAM macros are estimates, on typical-only views.
