=========================================
Run r03: routed block of the frozen RTL
=========================================

Run r03 took the RTL of commit ``45bcf86`` with the flow scripts of commit
``a945b95`` from synthesis to GDS (``make finish views FLOW_DIR=build/flow3``)
and ran the whole sign-off command on it twice, the second time with
``--record`` after the configuration had listed the remaining crossings and
unread bits (``signoff run signoff/downham_nfc.toml -D flow=build/flow3``).

Changes from r02
================

Three RTL faults found after r02 were fixed: the crossing unit reset now runs
while a side is in reset, the channel mux request register sits in the mux and
survives a core reset, and write protect leaves the core from a flop and is
held on until the settings copy lands. The flow changed in three places, each
from a figure of r02:

* The macro grid gained M6 straps joined to M7 over every macro, and the M7
  and M8 straps halved their pitch, for the 2.99% drop at the queue macros.
* Repair slew margins rose to 30% at placement and 35% at global route, for
  the scan-enable slew of 346 ps at FF.
* The hold margin at global route rose from 10 to 15 ps, for the -2.2 ps
  scan-shift input path.

The incremental global route then stopped with this error, so the repair now
runs on the first route and a full second route follows.

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (275, 165) usage=65535 limit=3300

Results
=======

The table below compares the two runs.

=============================  ===================  ===================
Figure                         r02                  r03
=============================  ===================  ===================
Setup slack, SS (functional)   +18.4 ps             +30.6 ps
Hold slack, worst (FF)         -2.2 ps              +6.2 ps
Static drop VDD / VSS          2.99% / 2.90%        1.46% / 1.05%
Slew over the limit            40 pins (FF)         0 pins
Placed cells                   42,320               44,062
Utilization                    61.9%                63.0%
Power (workload, TT)           78.5 mW              78.6 mW
Detailed route violations      0                    0
=============================  ===================  ===================

The drop moved from the queue macros to a program buffer clock leaf near the
south edge (10.2 mV of the 14 mV budget at 0.7 V).

.. code-block:: text

   drop/VDD 1.4557 % (at most 2), 10.2 mV at u_prog_fifo0.u_buffer.u_macro_rclk_leaf (62.694, 3.51)
   drop/VSS 1.0519 % (at most 2), 7.36 mV at u_sched.u_queue.queue_bank[3].u_bank.u_macro (119.775, 63.168)
   slew/full_rate/SS 0 pins over; worst _36409_/A 0.2854 ns (at most 0.32)

The clock trees, from the flow's report and the project's check, are in ps.

===================  ===================  ===================  =====
Clock                SS insertion (skew)  FF insertion (skew)  Limit
===================  ===================  ===================  =====
``clk_core``         264 to 294 (29.7)    181 to 208 (26.5)    350
``clk_chan`` full    193 to 217 (24.6)    124 to 150 (25.2)    380
``clk_chan`` compat  193 to 217 (24.6)    124 to 149 (25.2)    380
``clk_reg``          126 to 143 (17.3)    82 to 101 (19.1)     \-
===================  ===================  ===================  =====

The project's checks all passed on this layout (``make own-checks``): the rate
switch simulation on the RTL and the final netlist (625 ps shortest phase over
102,659 phases, 29 switches, no sector lost), the four-state reset simulation
(1,893 checks, none unknown), scan shift through all eight chains, the SLVT
share (14.0%) and the ready/busy transition in every mode.

The first whole run failed only ``crossings``: the select synchronizers of
the channel mux take the request gated by the other branch's enable, and the
entry did not yet name those enables under ``gated_by``. With them listed, the
second whole run ended as below.

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   OPEN  sdc          30 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF OPEN downham_nfc (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

What is still open
==================

The sign-off ``sdc`` item stays open on the ready/busy driving cell, listed as
a fault of the command. The macro timing rests on typical-only views and is an
estimate. The scan clock reaches its registers with 161 ps of spread in scan
shift, which the functional skew targets do not cover.

.. image:: layout.png
