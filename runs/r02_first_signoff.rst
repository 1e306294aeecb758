==========================================
Run r02: first routed block and sign-off
==========================================

Run r02 took the RTL of commit ``314d718`` with the flow scripts of commit
``3219f95`` from synthesis to GDS (``make finish views FLOW_DIR=build/flow2``)
and then ran the whole sign-off command on it in every mode at SS, TT and FF
(``signoff run signoff/downham_nfc.toml -D flow=build/flow2``). It is the
first whole sign-off run of the block.

Layout
======

Global routing ended with no overflow and detailed routing with no violation.
The picture below is the routed block.

.. code-block:: text

   Total          2201046        439995           19.99%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The table below gives the size figures of the sign-off run.

=====================  ==================================
Figure                 Value
=====================  ==================================
Die                    191.16 x 97.20 um (18,581 um2)
Core                   187.92 x 93.96 um (17,657 um2)
Placed cells           42,320 (synthesis 36,597)
Cell area              6,267 um2
Utilization            61.9% (54.0% at the start)
SLVT share             14.2% (project check)
Wire length            257,576 um
=====================  ==================================

Clock trees
===========

The flow's tree report on the extracted database gives the figures below, in
ps. Insertion counts from the clock port, and for ``clk_chan`` from the PHY
clock port through the mux.

===================  ===================  ===================  =====
Clock                SS insertion (skew)  FF insertion (skew)  Limit
===================  ===================  ===================  =====
``clk_core``         258 to 288 (29.8)    175 to 203 (28.2)    350
``clk_chan`` full    193 to 218 (25.0)    124 to 149 (24.5)    380
``clk_chan`` compat  191 to 216 (25.0)    123 to 148 (24.5)    380
``clk_reg``          126 to 135 (9.0)     83 to 92 (9.7)       \-
===================  ===================  ===================  =====

The project's own check ``tests/clock`` first read 207 ps and 11.5 ps of skew
for ``clk_core`` at SS on the same database. Its extracted parasitics were
stored in the database but never reached the timer, so every net was timed
without wire load. The script now writes the extracted SPEF and reads it back,
fails on a clock net without wire capacitance, and gives the figures above.

Sign-off
========

The run ended SIGNOFF FAIL with these lines.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 98 unread inputs not listed under [[allow]]
   FAIL  crossings    4 of 7 items passed
         fail unlisted/full_rate: 760 crossings with no [[crossing]] entry
   FAIL  electrical   10 of 19 items passed
         fail slew/full_rate/FF: 40 pins over; worst u_completion.g_slot[9].bitmap[13]$_SDFF_PP0_/SE 0.3456 ns (at most 0.32)
   FAIL  slack        80 of 81 items passed
         fail hold/scan_shift/FF: -0.002166 ns, cmd_data[3] to u_intake.current_count[1]$_DFFE_PP_/D
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=reset_chan: fails from seed3, ones
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.9916 % (at most 2), 20.9 mV at u_sched.u_queue.queue_bank[2].u_bank.u_macro
   FAIL  rtl          3 of 6 items passed
   ERROR record       runs/signoff.csv has no row for downham_nfc
   PASS  equiv, lvs, drc, routing, placement, macros, grid, power, clocks,
         constrained, exceptions, corners, parasitics, bench, coverage, mutants

Setup slack is +18.4 ps at SS in both functional modes and +454 ps in scan
shift. Power on the workload run is 78.5 mW at TT.

Causes and fixes
================

The structure and crossings items failed because the configuration listed
neither the ignored stream bits nor the crossings. Both are now listed with
their reasons. The ``rtl`` item compares the layout with the RTL of the
checkout, which had moved on by two fixes, so it says nothing of this layout.

The static drop sits on the four 64x28 queue macros, which the core grid
reaches through their M5 straps alone because it stops at the macro halo. The
next run adds M6 straps over every macro joined to M7, and halves the M7 and
M8 pitch. The scan-enable tree met its slew limit on placement estimates but
not once routed, so the repair margins go up to 30% at placement and 35% at
global route. The hold miss is a scan-shift input path at FF with 2 ps to go,
and the hold margin at global route goes from 10 to 15 ps.

The gate-level failure of ``reset_chan`` appeared only from random and all-ones
starts, and on the RTL from random starts as well. The bench's PHY model drew
its idle filler from the bench's shared random stream, so the start state
shifted all later stimulus, and it also answered read strobes sent while the
channel was in reset. The model now has its own filler generator and answers
no strobe during a channel reset, as the interface states. All twelve runs
pass on the RTL from random starts 1 to 3. The project's rate switch simulation passed on the
final netlist of this run (625 ps shortest phase over 102,659 phases, 29
switches, no sector lost), and scan shift passed on all eight chains.

.. image:: layout.png
