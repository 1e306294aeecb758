==================================================
Run r12: releases 1.0 and 1.1 rebuilt from source
==================================================

Run r12 is ``make signoff THREADS=4 FLOW_THREADS=4`` and then ``make
eco-signoff THREADS=4 FLOW_THREADS=4`` in a fresh clone of commit
``753fb6b`` with an empty ``build/``. It shows that both released
configurations still build and judge after their shared settings moved to
``signoff/downham_nfc_common.toml`` and ``signoff/downham_nfc_850mhz.toml``.
Both targets ended with exit status 0, own checks included.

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

Every figure equals that of the release runs r05 and r07. The ``record``
check passed in both runs (17 of 17 items), and ``frozen`` passed in the
release 1.1 run (6 of 6). The own checks of release 1.0 (rate switch on RTL
and netlist, four-state reset on RTL, scan shift, completion unit, clock
tree, SLVT share, ready/busy) and those of release 1.1 passed. The open item
is the ready/busy driving cell of the ``sdc`` check in both, the tool row of
``signoff/pending``. The release bars were not run.
