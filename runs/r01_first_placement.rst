===========================================
Run r01: first placement of the full design
===========================================

The first run took the full RTL (``NUM_DIES`` = 16) through synthesis,
floorplan, power grid, scan swap and stitching, global placement, timing repair
in each mode at SS and detailed placement. It was made from commit ``cafca43``
with ``make dplace``. Clocks are ideal at this stage.

Size
====

Synthesis gave 36,518 standard cells (7,877 flops, 32 clock gates) and 4,980
um2 of cell area beside the 4,565 um2 of macros. The planned 50,000 placed
cells is an estimate, and 16 dies is the top of the accepted range, so
``NUM_DIES`` stays at 16. The specification now gives the counted size.

.. code-block:: text

   [INFO IFP-0102] Core area:                        17656.963 um^2
   [INFO IFP-0103] Total instances area:              9532.870 um^2
   Total cells:                   37701
   SLVT cells: 5492 of 37699 (14.6%)

Timing
======

Before repair the worst path was ``cpl_valid`` at -370 ps. The port gate of
every core stream output reads the core reset synchronizer output, a net of
about 8,000 loads, and the output budget leaves 550 ps inside the block.
Repair buffered that net and sized the gate, which left a few picoseconds on
two stream outputs and one completion register.

.. code-block:: text

   full_rate    setup wns      -5.8 ps  tns        -10.6 ps  hold wns     36.0 ps
   cpl_valid (output)                    550.70  556.54   -5.84 (VIOLATED)
   ldpc_wr_ready (output)                550.70  554.44   -3.74 (VIOLATED)
   u_completion.slot_held[15]$_SDFF_PN0_/D   1103.04 1103.99   -0.95 (VIOLATED)
   scan_shift   setup wns     498.4 ps  tns          0.0 ps  hold wns     36.0 ps

The table below compares the start of repair with the end of the stage.

===========================  =============  ===================
Figure                       Before repair  Detailed placement
===========================  =============  ===================
Setup WNS, full rate (SS)    -370 ps        -5.8 ps
Setup TNS, full rate (SS)    \-             -10.6 ps
Hold WNS (SS, ideal clocks)  \-             36.0 ps
Utilization                  54.0 %         58.2 %
===========================  =============  ===================

What was not checked
====================

Hold is repaired against ideal clocks only, and no routing, extraction or
sign-off timing was run. The channel sequencer did not settle next to the PHY
pins, which the channel clock tree has to absorb.

.. image:: placement_r01.png
