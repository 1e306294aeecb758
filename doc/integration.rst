=======================
Downham-NFC integration
=======================

1 Design
========

Downham-NFC (``downham_nfc``) is one NAND flash channel controller of the SSD
controller, delivered as a flat ASAP7 hard block that the chip places eight
times. Each instance takes vector commands, returns completions and exchanges
sector data with the LDPC codec on its north edge, drives its PHY from the
west end of its south edge and takes register accesses on its west edge. Its
function, clocks and floorplan are given in the specification, and its ports
and their behaviour in the interface specification.

The measured figures below come from run r05, the clean-checkout run of
release 1.0 (commit ``308e832``), and each is marked with the run. The block
is not signed off at this revision (section 12).

The main figures of the block are these.

========================  ==============================================
Figure                    Value
========================  ==============================================
Outline (die)             191.16 x 97.20 um, 18,581 um2
Core                      187.92 x 93.96 um, 1.62 um inside every edge
SRAM macros               13 (specification, section 3)
Placed cells              43,822 (run r05)
Utilization               62.27% routed (run r05)
Signal routing            M2 to M7 (M1 holds cell pins only)
Supply pins               ``VDD`` and ``VSS`` on M8 straps
Workload power at TT      78.6 mW (run r05)
========================  ==============================================


2 Outline and pins
==================

2.1 Outline
-----------

The core was fixed at RTL freeze at 348 rows of 0.27 um (93.96 um) and 3,480
sites of 0.054 um (187.92 um). The margin between core and outline is 1.62 um,
which is 6 rows and 30 sites, so the rows start on the placement grid. The
outline is therefore 191.16 x 97.20 um. Its height is exactly 2,025 pitches of
the 48 nm M4 and M5 tracks, and its width 3,982.5 such pitches, which decides
the orientations of section 10.

2.2 Pin map
-----------

Pins are placed by ``flow/floorplan.tcl`` from port-name queries. Each
interface is given an edge and a span, and the pin placer chooses the position
of each pin within its span. North and south pins are on M5 and west pins on
M4. The east edge has no signal pin. Every signal pin is 24 nm wide along the
edge and 84 nm deep, stands on a routing track at 0.012 + k x 0.048 um from
the block origin, and is at least two tracks (96 nm) from its neighbour. In
run r05 most neighbouring pins are exactly 96 nm apart.

The pins by interface are listed below, with positions measured from the
lower left corner of the outline.

=============  =====  =====  ====  ======================  ======================
Prefix         Edge   Layer  Pins  Span by script (um)     Span in run r05 (um)
=============  =====  =====  ====  ======================  ======================
``ldpc_``      north  M5     197   x 31.61 to 91.58        x 72.73 to 91.55
``cmd_``       north  M5     130   x 91.58 to 141.56       x 92.99 to 141.47
``cpl_``       north  M5     98    x 141.56 to 186.54      x 141.56 to 150.88
``clk_``       south  M5     5     x 1.00 to 6.00          x 5.53 to 5.92
``phy_``       south  M5     72    x 6.00 to 50.00         x 43.16 to 49.98
``rst_``       west   M4     3     y 1.00 to 6.00          y 5.72 to 5.92
``reg_``       west   M4     75    y 8.00 to 68.04         y 42.68 to 68.03
``scan_``      west   M4     18    y 69.04 to 95.20        y 69.08 to 95.20
=============  =====  =====  ====  ======================  ======================

The ``phy_`` count is 40 + 2 x ``NUM_DIES`` at ``NUM_DIES`` = 16. The spans
measured in run r05 replace the derived ones of the specification, section
6.2. The supply pins are the M8 straps of section 7, which cross the block
from the west edge to the east edge.

The order within a span is chosen by the pin placer and does not follow the
bit order of a bus (in run r05, for example, ``cmd_data[13]`` is the westmost
command pin). The order and the exact positions can move with each run, so the
abstract of the release is the only reference for them. The small groups stood
in run r05 in the order below.

=============================  ====================================================================
Group                          Order in run r05
=============================  ====================================================================
``clk_``, west to east         ``clk_core``, ``clk_scan``, ``clk_reg``, ``clk_phy_slow``, ``clk_phy_fast``
``rst_``, south to north       ``rst_chan_n``, ``rst_core_n``, ``rst_reg_n``
``scan_``, south to north      ``scan_mode``, ``scan_out[0]`` to ``scan_out[7]``, ``scan_en``, then ``scan_in[7]`` to ``scan_in[0]`` at y 94.52 to 95.20 um
=============================  ====================================================================


3 PHY abutment
==============

The PHY abuts the block below the west end of its south edge, with its own
pins facing the ``phy_`` pins across the outline at y = 0. A PHY pin on M5 at
the same x position as the block's pin meets it without a wire. Because the
pin placer sets the order within the span (section 2.2), the PHY side must be
built from the abstract of the release that it is joined to, or the chip must
leave a routing channel between the two. The wire of such a channel counts
against the budgets and the load below. The first 6 um of the south edge carry
the clock pins (section 4), so the PHY must leave them free for the chip's
clock routes.

The boundary was timed with the figures below (specification, section 6.1).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Signals
     - Timing
     - Drive and load
   * - ``phy_`` outputs and inputs on ``clk_chan``
     - 440 ps at full rate and 1.05 ns at compatibility rate (maximum), 30 ps
       (minimum), from the mean ``clk_chan`` arrival at the port registers
     - Inputs driven by ``BUFx4_ASAP7_75t_R``, outputs loaded with 2 fF
   * - ``phy_rb_n``
     - Asynchronous, bounded by ``set_max_delay`` 1,176 ps from the pin to its
       first synchronizer stage
     - Fixed 60 ps transition, no driving cell

The PHY must therefore drive the block's inputs no more weakly than a
``BUFx4_ASAP7_75t_R`` and load its outputs with no more than 2 fF. ``phy_rate``
is high while the channel clock runs from ``clk_phy_slow``. The PHY is reset
with the channel, and when ``rst_chan_n`` is asserted it must drop every read
word still due (interface specification, section 8.3).


4 Clocks
========

4.1 Entry
---------

All five clock pins stand at the southwest corner, on the south edge within
6 um of the corner, next to the PHY. Each functional clock passes a port
buffer and a 2:1 scan mux at the corner, where ``clk_scan`` joins it, and the
two PHY clocks first pass the glitch-free channel mux (specification, section
4.3). The chip brings every clock source to this corner of each instance. The
sources are listed below, and all are mutually asynchronous.

==================  ==========  ====================
Pin                 Source      Frequency
==================  ==========  ====================
``clk_core``        chip PLL    850 MHz (1.176 ns)
``clk_phy_fast``    PHY         800 MHz (1.25 ns)
``clk_phy_slow``    PHY         333 MHz (3.0 ns)
``clk_reg``         chip        100 MHz (10 ns)
``clk_scan``        tester      100 MHz (10 ns)
==================  ==========  ====================

4.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the block's port
registers, so the tree insertion does not come out of them (specification,
section 6.1). The chip must therefore treat each clock pin as a tap with the
insertion below it, and clock the neighbouring registers together with the
block's port registers. The insertion of run r05 is given below, from the
clock pin to every register clock pin. ``clk_chan`` counts from the PHY clock
pin through the channel mux, and its figures are those of the mode named. A
newer run replaces these figures.

=====================  ================  =========  ==================  ==================  =======
Clock                  From pin          Registers  SS (ps), run r05    FF (ps), run r05    Limit
=====================  ================  =========  ==================  ==================  =======
``clk_core``           ``clk_core``      7,123      264.1 to 293.1      180.8 to 204.5      350 ps
``clk_chan``, full     ``clk_phy_fast``  573        193.5 to 217.4      125.1 to 149.5      380 ps
``clk_chan``, compat   ``clk_phy_slow``  573        193.5 to 217.4      125.0 to 149.4      380 ps
``clk_reg``            ``clk_reg``       195        126.4 to 143.1      82.3 to 101.1       none
``clk_scan``, shift    ``clk_scan``      7,891      325.5 to 354.4      201.0 to 236.4      none
=====================  ================  =========  ==================  ==================  =======

The skew is at most 28.9 ps at SS and 35.4 ps at FF in every domain (run
r05), against the 80 ps limit. The two PHY clocks also clock the select synchronizers of the channel
mux directly, next to their pins, at about 19 to 23 ps at SS and 9 to 12 ps at
FF (run r05). Those flops take asynchronous inputs only and need no balancing.

4.3 Scan shift
--------------

In scan shift ``clk_scan`` replaces the three functional clocks at their muxes
and reaches all three trees as one clock. The core tree is the deepest, so
delay cells (SLVT ``BUFx2``) on the ``clk_scan`` legs into the channel and
register muxes, beside the muxes, balance those two trees with the core tree.
The functional clocks do not pass these cells. In run r05 the channel leg
took 7 cells and the register leg 9, and the scan clock reached its 7,891
registers with 28.9 ps of skew at SS and 35.4 ps at FF (section 4.2). The legs
are sized at SS, so at FF they land early and the spread is wider.


5 Resets
========

Each clock domain has its own reset pin on the west edge near the clock
corner. Each is asserted and released through a two-flop synchronizer on its
domain's clock (specification, section 5), and the pins are bounded by
``set_max_delay`` 1,176 ps to those synchronizers in every mode. The rules
below apply to each reset alone (interface specification, section 12.1).

* A reset is held low for at least 3 cycles of its domain clock while that
  clock runs.
* The domain's ports close after the second rising edge that follows the fall
  of the pin (the third, if the first synchronizer stage resolves late), and
  the logic clears at the next edge.
* The ports can transfer again from the third edge after the pin rises. The
  core ports also wait for the settings copy and the codec flush.

While a domain is in reset its ports hold the values below. The effect of each
reset alone on every port is tabled in the interface specification, section
12.1, and the pages running at a channel reset complete as in its section 12.2.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Clock
     - Ports while in reset
   * - ``rst_core_n``
     - ``clk_core``
     - ``cmd_ready``, ``cpl_valid``, ``ldpc_wr_req_valid``, ``ldpc_rd_valid``,
       ``ldpc_wr_ready``, ``ldpc_res_ready`` and ``ldpc_flush_req`` low, and
       every offer withdrawn. A phase on the bus is cut short and
       ``phy_wp_n`` is low until the settings copy after the reset lands.
       ``phy_rate`` does not change. Register-block values are served.
   * - ``rst_chan_n``
     - channel
     - Every ``phy_ce_n`` high, the other PHY outputs idle and ``phy_wp_n``
       low. The core streams stay open.
   * - ``rst_reg_n``
     - ``clk_reg``
     - ``reg_ack`` low. The registers return to their reset values, while the
       core keeps the settings it runs on.

When all three resets are low together, the channel clock mux is reset as
well and the channel clock stops. ``rst_chan_n`` must then stay low for at
least 20 ns (16 cycles of ``clk_phy_fast``) after the first of the other two
rises, and the channel outputs are undefined until it rises. At power-on all
three are held low together for at least 30 ns with every source clock
running, ``rst_core_n`` and ``rst_reg_n`` are released in either order, and
``rst_chan_n`` follows under the 20 ns rule (interface specification, section
12.3). The channel then runs at the full rate.


6 Rate switch
=============

Software sets the rate of each die and the block switches the channel clock
itself, between bus phases. Software drives it as follows.

1. After the chip reset every die runs at the full rate (``DIE_RATE`` resets to
   0) and the channel clock comes from ``clk_phy_fast``.
2. Software sets bit d of ``DIE_RATE`` (08h) for each die d that is to run at
   the compatibility rate, such as a die that fails full-rate training. The
   write is acknowledged at once, and the register block then copies all five
   settings into the core. A read of ``SLOT_HELD`` after the write is answered
   only after that copy has landed (interface specification, section 9.3).
3. Phases issued after the copy use the new bits. A phase already issued
   keeps its rate.
4. The block groups phases by rate and switches when no die of the current
   rate has a phase ready, or after 32 phases in a row while a die of the
   other rate waits (interface specification, section 8.5). Issue stops, the
   phases in flight end, the mux request changes, and issue resumes once the
   synchronized branch enables show the new clock (specification, section
   2.6).

Traffic need not stop for a ``DIE_RATE`` write, and no register forces the
channel clock. The channel clock stops low for about 13 ns in each direction
of a switch, and ``phy_rate`` takes its new value within two rising edges of
the new clock, before any phase at the new rate. Every step of a switch takes
falling edges of the clock concerned (specification, section 4.3), so both
PHY clocks must run whenever a switch can happen. If the new clock is
stopped, the switch does not complete and the channel issues nothing.

After a register reset alone the core keeps its rates, and software should
write all five settings again. After a core reset the core copies the
settings anew and the channel stays at its rate. Only the chip reset returns
the channel to the full rate.


7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on the M8
straps. Each strap is a pin over its whole length, from the west edge to the
east edge, and the two nets alternate up the block as below.

=======  =====  ======  =======  =================================
Net      Layer  Straps  Width    Lower edges (y)
=======  =====  ======  =======  =================================
``VSS``  M8     9       1.6 um   4.82 + k x 10.80 um, k = 0 to 8
``VDD``  M8     9       1.6 um   6.74 + k x 10.80 um, k = 0 to 8
=======  =====  ======  =======  =================================

The grid below the pins is built by ``flow/power_grid.tcl`` from the layers
below. M9 carries nothing of the block.

==========  ==========  ==================================  ========  ========
Layer       Direction   Use                                 Width     Pitch
==========  ==========  ==================================  ========  ========
M1, M2      along rows  Rails of the standard-cell rows     0.018 um  0.54 um
M5          vertical    Straps                              0.12 um   5.4 um
M6          horizontal  Straps                              0.288 um  5.4 um
M7          vertical    Straps                              0.544 um  5.4 um
M8          horizontal  Straps and supply pins              1.6 um    10.8 um
M5, M6      as above    Macro grid over every SRAM          as above  2.7 um
==========  ==========  ==================================  ========  ========

The core grid stops 2 um short of each SRAM, and the macro grid joins the
SRAM's M4 supply pins to the M7 straps above it.

The static drop limit is 2% of the supply on each rail, and it is the block's
own share, measured from its M8 pins to the cells at the workload's power with
3 mW for each 256x64 macro, 2 mW for each 128x64 and 1 mW for each 64x28. The
analysis holds every M8 strap at the supply over its whole length. The
chip's grid has a separate share, which includes the drop along the M8 straps
between the chip's vias, and the two shares add. The figures of run r05 at
0.70 V are these.

=======  ==================  ==================  ===========================================
Rail     Limit               Run r05             Worst at
=======  ==================  ==================  ===========================================
``VDD``  2% (14.0 mV)        1.46% (10.2 mV)     A clock leaf of a program buffer, south edge
``VSS``  2% (14.0 mV)        1.05% (7.36 mV)     An operation queue macro
=======  ==================  ==================  ===========================================

The workload power of 78.6 mW at TT (run r05) is 112 mA per instance at 0.70 V.


8 Timing views
==============

``make views`` writes the hand-off views from the final database, and stops if
any of them is missing or empty. Each file, the mode it serves and the target
that writes it are listed below. Files are in ``build/flow/views/`` unless
named otherwise, and ``FLOW_DIR`` selects another build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 18 24 18

   * - File
     - Mode
     - Use
     - Target
   * - ``downham_nfc_full_rate_SS.lib``
     - ``full_rate``
     - Model, setup and hold at SS
     - ``make views``
   * - ``downham_nfc_full_rate_FF.lib``
     - ``full_rate``
     - Model, hold at FF
     - ``make views``
   * - ``downham_nfc_compat_rate_SS.lib``
     - ``compat_rate``
     - Model, setup and hold at SS
     - ``make views``
   * - ``downham_nfc_compat_rate_FF.lib``
     - ``compat_rate``
     - Model, hold at FF
     - ``make views``
   * - ``downham_nfc_full_rate.sdc``
     - ``full_rate``
     - Flat timing
     - ``make views``
   * - ``downham_nfc_compat_rate.sdc``
     - ``compat_rate``
     - Flat timing
     - ``make views``
   * - ``downham_nfc_scan_shift.sdc``
     - ``scan_shift``
     - Flat timing
     - ``make views``
   * - ``downham_nfc_SS.spef``, ``downham_nfc_FF.spef``
     - every mode
     - Flat timing at SS and FF
     - ``make build/flow/views/downham_nfc_SS.spef`` (both files), or
       ``make views``
   * - ``downham_nfc.v``
     - every mode
     - Flat timing, with the SPEF
     - ``make views``
   * - ``downham_nfc.lef``
     - none
     - Placement and routing
     - ``make views``
   * - ``build/flow/final.gds``
     - none
     - Layout
     - ``make finish``, or ``make views``

8.1 Timing models
-----------------

Each Liberty model is written in its own session with a single corner,
because with two corners loaded the fast model took the slow clock-to-output.
The session reads the SPEF of that corner, the mode's clocks from
``constraints/clocks.tcl`` with the case analysis on the unused branch of the
channel mux, ``scan_mode`` and ``scan_en`` at 0, and the crossing bounds of
``constraints/crossings.tcl``, with the clocks propagated. Port drive, load and
budgets are left out, because the model writer would count the clock port's
driving cell into every arc and the chip applies its own budgets. The cell is
``downham_nfc`` and the library is named after the file. Scan shift has no
model and is timed flat.

8.2 Constraints
---------------

The SDC of each mode is ``constraints/<mode>.sdc`` read on the routed block
with its trees built and written back flat, with times in ps and capacitance
in fF. It holds the clocks at the block's pins (``clk_chan`` generated at the
output of ``u_clocks.u_chan_mux.u_scan_mux.u_ao22``), the uncertainties and
derates, the case analysis, drive and load, the port budgets of the
specification, section 6.1, and the crossing bounds. Each port delay is
referenced to the clock pin of the register nearest the mean arrival of its
clock, and the reasons for the crossing bounds open the file as comments.
The reference pins and the generated clock name cells inside the block, so
the file is read with the netlist, not with the models. Every crossing bound
below is a ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - From, to
     - Bound
     - Crossing
   * - ``clk_core`` and ``clk_chan``, both ways
     - 1,176 ps
     - Buffer and FIFO Gray pointers, words and unit reset
   * - ``clk_reg`` and ``clk_core``, both ways
     - 1,176 ps
     - Register handshake and settings copy
   * - ``clk_core`` and each PHY clock, both ways
     - 1,176 ps
     - Rate request and branch enables of the channel mux
   * - ``clk_phy_fast`` and ``clk_phy_slow``, both ways
     - 1,250 ps
     - Each branch synchronizes the other's enable
   * - ``clk_phy_slow`` to ``clk_chan``
     - 1,250 ps
     - Slow branch enable behind ``phy_rate``
   * - ``phy_rb_n`` and ``rst_*`` pins
     - 1,176 ps
     - Asynchronous inputs, to their first synchronizer stage
   * - ``clk_scan`` and each PHY clock, both ways (scan shift)
     - 1,250 ps fast, 3,000 ps slow
     - Rate request and branch enables, with the core on ``clk_scan``

8.3 Parasitics and netlist
--------------------------

The two SPEF files come from one extraction of the final database. The kit has
one set of extraction rules, so both hold the same parasitics, with the kit's
via resistances. The netlist is written from the final database without fill
and tap cells. With the SPEF and the mode's SDC it times the block flat in the
chip.


9 Scan
======

Scan is connected through the ports below (specification, section 10).

=================  ===  =========================================================================
Port               Dir  Use
=================  ===  =========================================================================
``scan_mode``      in   Static. 1 selects ``clk_scan`` at every clock mux and holds the reset synchronizers inactive, 0 in function
``scan_en``        in   Shift enable, and the test enable of every clock gate. 0 in function
``clk_scan``       in   Shift clock, 10 ns
``scan_in[7:0]``   in   Chain inputs
``scan_out[7:0]``  out  Chain outputs
=================  ===  =========================================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` and stays in one clock
domain. Every functional flop is an ``SDFH``, whose only output is ``QN``, so a
chain of odd length inverts. The chains of run r05 are these.

=======  ===========  ==================  ========
Chain    Domain       Flops, run r05      Inverts
=======  ===========  ==================  ========
0 to 4   core         1,185 each          yes
5        core         1,184               no
6        channel      569                 yes
7        register     193                 yes
=======  ===========  ==================  ========

A pattern therefore shifts in 1,185 x 10 ns = 11.85 us (run r05). The chains
are stitched by location after global placement, so their lengths and order
move with each run, and the test program takes them from the chain trace of
the release (``tests/scan``). The reset synchronizers and the select
synchronizers of the channel mux are not scanned. In scan shift the tester
has 4.0 ns of the period (0 ps minimum) on every input and output, counted from
the mean ``clk_scan`` arrival, except the clocks, the resets and
``phy_rb_n``. ``scan_en`` is left free in that mode, so the shift and the
capture path into each scan flop are both timed on ``clk_scan``. In function
the chip holds ``scan_mode`` and ``scan_en`` low.


10 Placing the eight instances
==============================

10.1 Orientation
----------------

Every signal pin stands 12 nm past a multiple of 48 nm from the origin,
measured along its edge. The width is 3,982.5 pitches (section 2.1), so a copy
mirrored about the vertical axis (MY) puts the north and south pins 12 nm past
a multiple again, on track. The height is a whole 2,025 pitches, so a copy
mirrored about the horizontal axis (MX) puts the west-edge pins 36 nm past a
multiple, half a pitch off track, unless its origin is shifted by 24 nm to
match. A rotation by 90 degrees would lay each pin on a layer that runs along
its edge, so it is not allowed. The four remaining orientations are listed
below for a chip whose M4 and M5 tracks follow the kit's offsets (12 nm).

.. list-table::
   :header-rows: 1
   :widths: 12 40 20 28

   * - Orientation
     - PHY and clock corner
     - Origin (x, y) modulo 48 nm
     - Use
   * - R0
     - PHY below the west end of the bottom edge, clocks at the southwest
       corner, west-edge pins on the west
     - 0, 0
     - Allowed
   * - MY
     - PHY below the east end of the bottom edge, clocks at the southeast
       corner, west-edge pins on the east
     - 0, 0
     - Allowed
   * - MX
     - PHY above the west end of the top edge, clocks at the northwest corner
     - 0, 24 nm
     - Only with the PHY north of the block
   * - R180
     - PHY above the east end of the top edge, clocks at the northeast corner
     - 0, 24 nm
     - Only with the PHY north of the block

An R0 copy and an MY copy can stand back to back, with their pinless edges
touching. Their PHYs and clock corners are then at the outer ends of the pair,
their M8 straps meet at the same heights with the same nets, and their rows
are 3.24 um apart. The timing views hold for every orientation.

10.2 Keep-outs
--------------

The abstract obstructs M1 to M8 over the whole outline, because the block
routes signals on M2 to M7 and its supply straps on M8. The chip can route
over the block on M9 and above. Its supply reaches the block from M9 straps
across the M8 pins, or from M8 straps that meet the block's straps at the
west or east edge at the same heights.

Outside the outline a placement halo of 2 um is kept along the edges with
signal pins, the keep-out that the block keeps around its own macros, so that
every pin can leave on its own layer and track before the chip's cells crowd
it. The pinless edge needs none, because the block's 1.62 um margin holds no
cells and its rows end in its own end caps. The halo by edge of an R0 copy is
given below.

=======================  ========================  ==========================
Edge                     Signal pins               Outside the outline
=======================  ========================  ==========================
North                    425 on M5                 2 um halo
South, x 0 to 6 um       5 clock pins on M5        2 um halo, no PHY
South, x 6 to 50 um      72 ``phy_`` pins on M5    The PHY abuts
South, east of x 50 um   none                      none
West                     96 on M4                  2 um halo
East                     none                      none, or an MY copy abuts
=======================  ========================  ==========================


11 Release 1.1
==============

Release 1.1 adds the decode result tag check (interface specification,
section 7.4) as an ECO on the routed block of release 1.0 (specification,
section 13). No port, pin, clock or outline changes, and no released cell
moves, so a chip that places release 1.0 takes release 1.1 in the same
places. The views of release 1.1 are written by ``make eco-views`` into
``build/eco/flow/views/`` under the names of section 1. What changes is
listed below.

=========================  ==================================================================
View or value              Change
=========================  ==================================================================
Netlist                    New flops ``u_codec.res_tag[9:0]`` and ``u_codec.tag_mismatch_seen``,
                           the cones of the changed registers and their buffers, and 76
                           released cells removed
SPEF                       Extracted again. Only the nets that the ECO routed again differ
Liberty                    Written again from the ECO layout at SS and FF in both functional
                           modes. ``ldpc_res_tag[13:4]`` now has setup and hold arcs to
                           ``clk_core``
Scan chains                Chain 1 holds 1,186 flops and no longer inverts, chain 5 holds
                           1,194 and does not invert. The other chains are as in release 1.0
``ID`` register (00h)      Reads 4E46_0210h, version 02h. Release 1.0 read 4E46_0110h
``SLOT_HELD`` bit 31       The tag mismatch flag, cleared only by a core reset
=========================  ==================================================================

A pattern shifts in 1,194 x 10 ns = 11.94 us in release 1.1. The test program
takes the chain order from the chain trace of the ECO database. Software tells
the two releases apart by the ``ID`` version before it reads ``SLOT_HELD``
bit 31.


12 The 1 GHz grade
==================

Release 2.0, the 1 GHz grade, takes the place of release 1.0 with the same
LEF outline, pins and pin order and the function of release 1.1, with two of
its faults mended (specification, section 14.3). What changes for the chip
is the core clock (1.000 ns, 30 ps setup uncertainty), the Liberty views,
written from the grade's layout at SS and FF in both functional modes
(``make grade-views``, ``build/1ghz/flow/views/``), and the value of
``T_WB``. Its reset value (96) does not cover tWB at 1 GHz, so software
must write 0070h before the first operation (specification, section 14.4). The
core insertion is 317.5 ps at SS and the core skew 51.2 ps (run r19). The
crossing bounds are 1,000 ps. The block's workload power is 87.1 mW
at TT (estimate). Each ``scan_out`` port is low outside scan mode, because
the grade drives it through an AND with ``scan_mode``. The grade is not
signed off: run r20 ended SIGNOFF OPEN on the ready/busy item alone, and
two runs of its own checks fail as listed in its record.

Hold at FF leaves 8.1 ps in the functional modes and 4.5 ps in scan shift,
between two registers on ``clk_scan`` (``u_regs.core_wdata[27]`` to
``u_bridge.data_q[27]``). Hold inside a block can read a few picoseconds
worse when the chip is timed flat, so the chip must check scan shift hold in
its own flat timing. These figures come from sign-off's timing of the grade's
final database (run r19), one corner at a time.


13 Known limitations
====================

The limitations known at this revision are these.

* The SRAM macros are the platform's fake memories, with typical-only Liberty
  views. Every timing figure that involves a macro is an estimate, and the SDC
  derates the macros by 10% at every corner to cover it.
* ``phy_rb_n`` takes a fixed 60 ps transition instead of a driving cell. The
  sign-off ``sdc`` check asks for a driving cell on every input, so that item
  stays open as a fault of the command, and a project check confirms the
  60 ps transition in every mode. The chip must check that the real transition
  at each ``phy_rb_n`` pin is no slower than 60 ps.
* The block is not signed off. The whole sign-off run of release 1.0 (run
  r05) ended SIGNOFF OPEN with the ready/busy item alone, and the release
  bars, under which a pending item fails, ended SIGNOFF FAIL on that item.
  The whole run of release 1.1 (run r07) and its release bars ended the same
  way, on the same item.
* The platform has no layout for the SRAM macros, so ``final.gds`` holds them
  as empty cells.
* The SS and FF parasitics come from one set of extraction rules and are the
  same.
* The pin order within each span is chosen by the pin placer and can move
  between runs (section 2.2).
