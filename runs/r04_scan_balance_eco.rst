==============================================
Run r04: scan clock balance and the ECO stage
==============================================

Run r04 built the frozen RTL with the flow scripts of commit ``62d1d09`` in a
build folder of its own and ran the whole sign-off command on it. It was the
first run with the fixed outline, the scan clock delay cells, the ECO stage
between routing and finishing, and the view set of one mode and corner a
session. The machine that held its build folder has since been replaced, so
its logs are gone, and the figures below are those copied from its reports
at the time. Run r05 repeated it from a clean checkout with the same scripts
and gave the same tree and timing figures.

Changes from r03
================

* The floorplan stage fixes the core at 187.92 x 93.96 um and the die at
  191.16 x 97.20 um, and prints the starting utilization that gives (54.0%).
* The tree stage measures the ``clk_scan`` arrivals of the core, channel and
  register trees after the functional trees are built and adds SLVT
  ``BUFx2`` cells on the channel and register legs ahead of their scan muxes
  (design review, row A1). It stops with an error if a leg gets no cell or
  the spread stays over 80 ps.
* The ECO stage reads the routed database, repairs each mode in its own
  session on freshly extracted parasitics and writes ``8_eco.odb``. The
  finishing stage reads that database, so the GDS, the views and the
  sign-off run see the same layout.
* The project's clock tree check measures ``clk_scan`` in scan shift at SS
  and FF against 80 ps. On the database of r03 it failed, as it should:
  168.7 ps at SS and 126.1 ps at FF.

Results
=======

The scan balance, from the tree stage's log, took 7 cells on the channel leg
and 9 on the register leg.

.. code-block:: text

   before   spread 168.6 ps
   scan leg chan: 7 delay cells (BUFx2_ASAP7_75t_SL)
   scan leg reg: 9 delay cells (BUFx2_ASAP7_75t_SL)
   after    spread 32.5 ps

The ECO stage found no violation in the two functional modes and added 11
hold buffers in scan shift, with 22 nets rerouted. The routed figures compare
with r03 as below.

==================================  =================  =================
Figure                              r03                r04
==================================  =================  =================
Setup slack, SS (functional)        +30.6 ps           +41.9 ps
Setup slack, FF (functional)        \-                 +200 ps
Hold slack, functional (SS / FF)    \- / +7.1 ps       +32.8 / +8.8 ps
Hold slack, scan shift (SS / FF)    \- / +6.2 ps       +19.1 / +5.6 ps
``clk_scan`` skew (SS / FF)         168.7 / 126.1 ps   28.9 / 35.4 ps
``clk_core`` skew (SS)              29.7 ps            28.9 ps
SLVT share                          14.0%              14.11%
Utilization                         63.0%              62.27%
Detailed route violations           0                  0
==================================  =================  =================

The scan shift simulation on the final database shifted through all eight
chains (1,185 flops in five, 1,184, 569 and 193) and passed. Every sign-off
check that it ran passed except ``sdc``, which stays open on the ready/busy
driving cell as in r03. The bench runs took 50 s together in that run, while
other checks ran beside them.

What was left
=============

The clean-checkout run (r05) was next. The scan clock legs are sized from
arrivals at SS, and at FF the legs land early, so the FF spread (35.4 ps) is
wider than the SS spread (28.9 ps).
