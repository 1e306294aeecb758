==================================================
Run r17: releases 1.0 and 1.1 rebuilt from source
==================================================

Run r17 is ``make signoff THREADS=8 FLOW_THREADS=8`` and then ``make
eco-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone of commit
``eb2a911`` with an empty ``build/``, on the new machine of run r16. It shows
that both released targets still build and judge on that machine, with the
shared test scripts as they now stand. Release 1.0 took 81 minutes, own
checks included, and release 1.1 68 minutes.

=====================================  ==========================  ==========================
Figure                                 Release 1.0 (``make         Release 1.1 (``make
                                       signoff``)                  eco-signoff``)
=====================================  ==========================  ==========================
Verdict                                SIGNOFF OPEN, 28 passed,    SIGNOFF OPEN, 29 passed,
                                       open: sdc                   open: sdc
Setup at SS, worst mode                +41.9 ps                    +26.4 ps
Hold, worst mode and corner            +5.6 ps                     +6.8 ps
Workload power, TT                     78.6 mW                     78.6 mW
SLVT share                             14.11% (43,822 cells)       13.98% (44,177 cells)
Exit status, own checks included       0                           0
=====================================  ==========================  ==========================

Every figure above equals that of the release runs r05 and r07, and of
r15. ``runs/worst_paths.py`` on release 1.0's reports wrote the body of
``r05_worst_paths.txt`` byte for byte, and on release 1.1's reports the body
of ``r07_worst_paths.txt``. The ``record`` check passed in both runs, and
``frozen`` passed in the release 1.1 run (6 of 6). The open item of both is the
ready/busy driving cell of the ``sdc`` check, the tool row of
``signoff/pending``. The release bars were not run.

The own checks of release 1.0 passed: the rate switch on RTL and netlist
(shortest phase 625 ps over 102,659 phases), four-state reset on the RTL
(1,893 output checks, none unknown), scan shift (8 chains, 3,665 bits),
the completion unit checks of ``tb/run_cpl_checks.sh``, the clock tree,
the SLVT share and ready/busy (16 bits at 60 ps in each mode).
Those of release 1.1 passed too: the rate switch on RTL and netlist (625 ps
over 102,705 phases, no vector lost), four-state reset on the RTL (1,893
output checks), scan shift (8 chains, 3,726 bits), the clock tree, the SLVT
share and ready/busy.

``make release-checks THREADS=4`` ran in another clean clone of ``eb2a911``
beside the run and ended with exit status 0 in 8 minutes. The ``lock``,
``design`` and ``bench`` checks of release 1.0, the ``design`` and ``bench``
checks of release 1.1 and the completion unit checks of both passed
(release 1.1: latency at most 4 cycles over 321 cases, record gap 1 cycle
over 1,185 cases, and 55 back-to-back cases under 15 of 15 seeds).
