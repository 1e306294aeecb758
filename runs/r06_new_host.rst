=================================
Run r06: clean checkout, new host
=================================

Run r06 is ``make signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone of
commit ``bb36d68`` with an empty ``build/``, on a new host with version 1.6d
of the sign-off command. Nothing that the flow or the sign-off configuration
reads has changed since commit ``308e832`` (run r05). The run took 105
minutes from synthesis to the project's own checks, in one go, and exited 0.

Verdict
=======

The verdict is that of r05. The ready/busy driving cell was judged again by
the new version of the command and still fails in every mode, although the
locked driver entry leaves ``phy_rb_n`` out, so its two rows stay in
``signoff/pending``.

.. code-block:: text

   OPEN  sdc          30 of 33 items passed, 963 s
         fail driver/full_rate: phy_rb_n[0], phy_rb_n[10], phy_rb_n[11] and 13 more: no set_driving_cell for both edges, min and max
   PASS  bench        19 of 19 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1701 s
   SIGNOFF OPEN downham_nfc (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed: ``SWITCH PASS`` on the RTL and the final
netlist (plain, core reset and channel reset inside switches), ``XPROP PASS``,
``SCAN PASS``, ``CPL PASS``, the clock tree check, the SLVT share and the
ready/busy transition in every mode.

Results
=======

Every layout and timing figure equals that of r05, and the worst-path
extract (``runs/worst_paths.py``) is the same text as
``r05_worst_paths.txt``. The flow repeats exactly at a fixed thread count.

==================================  =================  =================
Figure                              r05                r06
==================================  =================  =================
Setup, functional, SS / FF          +41.9 / +200.0     +41.9 / +200.0
Hold, functional, SS / FF           +32.8 / +8.8       +32.8 / +8.8
Hold, scan shift, SS / FF           +19.1 / +5.6       +19.1 / +5.6
``clk_scan`` skew, SS / FF          28.9 / 35.4        28.9 / 35.4
Placed cells                        43,822             43,822
Workload power, TT                  78.6 mW            78.6 mW
Bench runs, sum of wall times       48 s               19.5 s
Whole run                           153 min            105 min
==================================  =================  =================

The bench is unchanged from r05. Its twelve runs took 19.5 s together in
the sign-off run of r06 (reset_chan 3.9 s, the others 1.0 to 2.0 s), and the
command noted no excess. The 48 s of r05 came from the slower host, so the
figure depends on the host and not only on the bench.

Surviving mutants
=================

The four mutants that survive the bench were each planted in a scratch copy
of the RTL, behind a plusarg, and every output port was traced in all twelve
runs with and without it. No stimulus was found within the specification
that changes the ports beyond what it allows, so no test was added and the
four stay listed. The reasons below come from reading the RTL and from those
traces, and none is a formal proof.

* ``rtl/nfc_chan_clock_mux.v:67``, ``!fast_stage2_q`` stuck at 1. The slow
  enable comes up one slow cycle early in some switches of seven runs. The
  fast enable is off within two fast periods (2.5 ns) and the slow one needs
  at least one slow period (3.0 ns), so the branches never overlap while both
  PHY clocks run at their specified periods. In a sweep of the mux alone
  they first overlapped with a fast period of 1.6 ns, outside the
  specification.
* ``rtl/nfc_buffer_track.v:173``, the clear of buffer 0's wait flag inverted.
  A data-in phase starts one channel cycle early in four runs, which the
  specification allows. The flag can stick only if buffer 1's data-in result
  lands on the core edge that takes the same die's fill into buffer 0. Data-in
  results lie at least 560 core cycles apart and a fill is taken within 16
  cycles, and a probe found buffer 0 never free for that die at any of the
  225 such results in the twelve runs.
* ``rtl/nfc_cdc_fifo.v:144``, the Gray term of the write pointer's zero test
  inverted. The ports do not change in any run. The unit reset handshake
  repeats while a core reset is held and ends 3.5 ns later after release,
  long before ``cmd_ready`` opens.
* ``rtl/nfc_codec_port.v:438``, ``page_entry[0]`` stuck at 0 in the error
  update. The ports do not change in any run. The extra write of a die's
  error accumulator on a page's last sector is always replaced at the next
  page's first sector, before any sector reads it.

What failed or went unchecked
=============================

* ``sdc``, the ready/busy driving cell, a fault of the command
  (``signoff/pending``). The check was run once more on the r06 build on
  2026-12-22, alone (``signoff run signoff/downham_nfc.toml --only sdc``,
  version 1.6d, 382 s), and gave the same result: 30 of 33 items passed,
  and ``driver/full_rate``, ``driver/compat_rate`` and ``driver/scan_shift``
  fail with "phy_rb_n[0], phy_rb_n[10], phy_rb_n[11] and 13 more: no
  set_driving_cell for both edges, min and max".
* Four mutants survive the bench, the same four as in r05, for the reasons
  above. They stay listed in ``signoff/pending``.
* The release bars, run again on this build with version 1.6d, fail the
  same item, since a pending item counts as a failure under them:
  ``SIGNOFF FAIL downham_nfc (not signed off): 28 passed; failed: sdc``.
