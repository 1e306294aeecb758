==================================================
Run r15: releases 1.0 and 1.1 rebuilt from source
==================================================

Run r15 is ``make signoff THREADS=4 FLOW_THREADS=4`` and then ``make
eco-signoff THREADS=4 FLOW_THREADS=4`` in a fresh clone of commit
``7b63f1a`` with an empty ``build/``, on the machine of run r14. Since run
r12, the scan shift, rate switch and completion scripts under ``tests/``
that the releases share with the grade have changed, so both targets were
run again to show that they still build and judge. Both targets ended
with exit status 0, own checks included, in 3 hours 49 minutes.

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
=====================================  ==========================  ==========================

Every figure above equals that of the release runs r05 and r07. The
``record`` check passed in both runs, and ``frozen`` passed in the release
1.1 run (6 of 6). The own checks of release 1.0 (rate switch on RTL and
netlist, with its plain, core, core_mid and channel reset runs, four-state
reset on RTL, scan shift, completion unit, clock tree, SLVT share,
ready/busy) and those of release 1.1 passed. The open item is the
ready/busy driving cell of the ``sdc`` check in both, the tool row of
``signoff/pending``. The release bars were not run.

``make release-checks THREADS=4`` ran in a clean clone of ``f327616``, the
commit that adds the seeded channel reset runs of the completion check. It
ended with exit status 0 in 7 minutes. The ``lock``, ``design`` and
``bench`` checks of release 1.0 and the ``design`` and ``bench`` checks of
release 1.1 passed, and so did the completion unit checks of both (release
1.1: latency at most 4 cycles over 321 cases, record gap 1 cycle over 1,185
cases, and 55 back-to-back cases under 15 of 15 seeds).
