=========================
Downham-NFC specification
=========================

1 Design
========

Downham-NFC is one NAND flash channel controller of an open-channel SSD
controller, built as one flat ASAP7 block (top module and sign-off level
``downham_nfc``) that the chip places eight times. A vector command names up to
64 physical pages. The block stores the page entries, queues one operation per
page on its target die, runs the operations on the NAND channel through the
PHY, moves sector data between the PHY and the LDPC codec, and returns one
96-bit completion per vector in submission order. Ports, stream formats,
registers, ordering and reset outcomes are specified in the interface
specification, which this document does not repeat.

The logic runs on three functional clocks. The core clock (850 MHz) runs
intake, scheduling, the codec side of the data buffers and completion. The
channel clock, a glitch-free selection of the PHY's fast (800 MHz) or slow
(333 MHz) clock, runs the channel sequencer. The register clock (100 MHz) runs
the register port. A scan clock (100 MHz) replaces all three in scan shift.

The main parameters are these.

======================  =====================================================
Parameter               Value
======================  =====================================================
``NUM_DIES``            16, accepted range 8 to 16
Vector slots            16
Pages per vector        1 to 64
Sectors per page        1 to 16, set in ``CONTROL``
Sector                  1024 data bytes
Die queue               16 operations per die
======================  =====================================================

``NUM_DIES`` sets the per-die logic, the chip enable and ready/busy widths and
most of the cell count. The memories keep their sizes at any value.


2 Units and pipeline
====================

2.1 Units
---------

Each unit below is one module. Every SRAM, clock gate, clock mux and
synchronizer sits behind a wrapper (``nfc_sram_256x64``, ``nfc_sram_64x28``,
``nfc_regfile_128x64``, ``nfc_clock_gate``, ``nfc_clock_mux2``,
``nfc_chan_clock_mux``, ``nfc_sync`` and ``nfc_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 52

   * - Unit
     - Module
     - Clock
     - Function
   * - Clocks and resets
     - ``nfc_clocks`` (``u_clocks``)
     - all
     - Scan muxes of the core and register clocks, the channel clock mux,
       one reset synchronizer per domain
   * - Intake
     - ``nfc_intake``
     - core
     - Takes vector commands, allocates slots, writes page entries into the
       scatter list and announces each vector once it is written
   * - Scatter list
     - ``nfc_scatter``
     - core
     - Four 256x64 banks (``u_bank0`` to ``u_bank3``) holding the page entries
       of all 16 slots
   * - Die scheduler
     - ``nfc_die_sched``
     - core
     - Dispatcher, die queues in four 64x28 banks, per-die operation state,
       ready/busy synchronizers and timers, phase issue, rate switch control
       and channel reset handling
   * - Codec port
     - ``nfc_codec_port``
     - core
     - Program buffer fill, read buffer drain, the in-order decode result
       queue and the codec flush
   * - Crossings
     - ``nfc_cdc_fifo`` (x2)
     - core, channel
     - Flop FIFOs with Gray pointers, depth 4, for descriptors (64 bits) to
       the channel and phase results (16 bits) back
   * - Data buffers
     - ``u_prog_fifo0``, ``u_prog_fifo1``, ``u_read_fifo0``, ``u_read_fifo1``
     - core, channel
     - One 128x64 register file each, written on one clock and read on the
       other, holding one sector
   * - Channel sequencer
     - ``nfc_chan_seq``
     - channel
     - Bus phases on the PHY interface, scrambler and CRC-32
   * - Completion
     - ``nfc_completion``
     - core
     - Per-slot state, status bytes in a 128x64 register file, in-order
       release of completions, slot release and per-die counters
   * - Registers
     - ``nfc_regs``
     - register
     - Register port, settings, and the handshake into the core domain

2.2 Sizes
---------

A sector is 1024 data bytes. On the codec streams it is 1024 / 8 = 128 words
of 64 bits. On the NAND bus the 4 CRC bytes are appended, giving 1028 bytes, or
514 words of 16 bits at one word per channel cycle. One data buffer is one
128x64 register file (8,192 bits, 1 KB) and holds one sector, and the two
buffers per direction give 2 KB per direction. A data in phase starts only
when its whole sector is in its buffer, and a data out phase only when a
buffer is free. Both then run without a gap.

The bus time of a sector follows from the channel period. The data in phase
also carries one command, two column cycles and at least ``BUS_WAIT`` idle
cycles. At the reset value of 128 it takes at least 1 + 2 + 128 + 514 = 645
channel cycles.

====================  ==========  ==============  ===============  ==============
Rate                  Period      514 words       BUS_WAIT (128)   Data in phase
====================  ==========  ==============  ===============  ==============
Full (1600 MT/s)      1.25 ns     642.5 ns        160 ns           806 ns
Compatibility         3.0 ns      1,542 ns        384 ns           1,935 ns
====================  ==========  ==============  ===============  ==============

Data fills 514 of those 645 cycles (80%) at either rate. The codec side moves
a sector in 128 core cycles (150.5 ns), which is 23% of the full-rate bus time
of a sector. The codec streams can therefore fill one buffer while the bus
empties the other with a margin of 4.3 times, and two buffers per direction are
enough to start each data phase as soon as its die is ready.

The default settings are derived from the NAND and core timing. ``T_WB`` must
cover tWB (100 ns), which is 100 / 1.176 = 85.03, or at least 86 core cycles.
The guard and the busy timeout share one tick counter each for all dies,
which saves a wide counter per die. The guard tick is a quarter of ``T_WB``
plus one cycle and the guard ends on the fifth tick, so at the reset value of
96 the guard lasts 100 to 124 cycles (117.6 to 145.8 ns), at least 17% over
tWB. It also starts only when the end of the phase is known in the core, which
adds the crossing latency. The timeout tick is a sixteenth of
``BUSY_TIMEOUT`` plus one cycle and the timeout ends on the seventeenth tick,
so the reset value (FFFFFFh) gives 16,777,216 to 17,825,791 cycles (19.7 to
21.0 ms).

2.3 Pipeline rates
------------------

Intake takes one beat per core cycle. Each page beat goes into a one-entry
write register and from there into its scatter bank pair. A dispatcher read
has priority on its bank pair, and each cycle of such a collision costs intake
one cycle. The dispatcher and the per-die head refill share the queue banks,
and a dispatcher push that meets a head refill on one bank waits one cycle.
The codec side of each data buffer moves one word per core cycle, and the
channel side one 16-bit quarter word per channel cycle. The completion unit
takes one page status per core cycle, consecutive statuses of one vector
included, because the bitmap and count update is a single-cycle register update
and the status byte is written with its byte mask and no read.

2.4 Intake and scatter list
---------------------------

The scatter list holds 1,024 entries of 64 bits (16 slots x 64 pages). The bank
is page index bits [1:0] and the row is {slot, page bits [5:2]}. A page beat
carries pages 2k and 2k+1, which always fall in one bank pair (banks 0 and 1
when page bit 1 is 0, else banks 2 and 3), and each beat is one write to one
pair. Intake takes a header only when a slot is free, gives it the lowest free
slot and announces the vector (slot, opcode, page count, tag) to the scheduler
and the completion unit after the last entry has been written. The dispatcher
therefore reads only entries that are complete.

2.5 Dispatcher and die queues
-----------------------------

The dispatcher keeps the order of the vectors in flight and a 64-bit pending
bitmap per slot. It scans pending pages in submission order and reads each
entry from the scatter list. A page is pushed onto its die's queue if that die
is not blocked in the current pass and its queue has room. Otherwise the die is
marked blocked for the rest of the pass, so that its later pages cannot
overtake the one that waits. A pass ends at the youngest vector, and the
blocked flags then clear. A full queue thus holds back only its own die, and
each die receives its pages in submission order. A page with an invalid die or
the reserved opcode goes to the completion unit as invalid when the scan
reaches it.

The queues hold 256 operations of 28 bits ({slot, page, row}) in four 64x28
banks. The bank is die bits [1:0] and the row is {die bits [3:2], entry}. Each
die's head operation is held in flops, so that issue can look at all 16 heads
at once without reading the banks.

2.6 Operations and phase issue
------------------------------

Each die runs one operation at a time from its queue, as a sequence of bus
phases (interface specification, section 8.4). An operation starts only while
the die's synchronized ready/busy input shows ready. After 30h, 10h or D0h the
input is ignored until it has been seen low or ``T_WB`` core cycles have
passed, because the die may take up to tWB to pull it low. A program asks the
codec for each sector's data as program buffers become free and issues a data
in phase for each full buffer. A read issues a data out phase only when a read
buffer is free.

The scheduler pushes bus phases into the descriptor crossing, round-robin among
dies with a phase ready. Dies whose rate bit matches the current channel rate
go first, and the rate is switched only when none of them has a phase ready.
An outstanding-phase counter is incremented on each descriptor push and
decremented on each result pop. A switch proceeds as follows.

1. Issue stops.
2. The scheduler waits until the counter is 0 and both crossings are empty.
   Because the sequencer pushes a result only after the last channel cycle of
   its phase, and after the last returned word of a read, the channel is then
   idle.
3. The rate request to the channel clock mux changes.
4. The scheduler waits until the synchronized branch enables show the new
   branch on and the old one off.
5. Issue resumes.

A descriptor carries the fields below.

=========  ===============================================================
Bits       Field
=========  ===============================================================
[2:0]      Kind (1 command and address, 2 command, 3 data in, 4 data out, 5 status)
[6:3]      Die
[14:7]     First command
[22:15]    Second command (command and address phases only)
[23]       Second command present
[26:24]    Address cycles (3 or 5)
[44:27]    Row address
[48:45]    Sector
[49]       Buffer within its direction
[57:50]    ``BUS_WAIT`` cycles
[58]       Rate, checked by the sequencer
[63:59]    0
=========  ===============================================================

A phase result carries the fields below.

=========  ===============================================================
Bits       Field
=========  ===============================================================
[2:0]      Kind, echoed
[6:3]      Die
[14:7]     Status byte (status phase)
[15]       CRC mismatch (data out phase)
=========  ===============================================================

2.7 Data buffers and codec port
-------------------------------

The four data buffers are handed between the domains by the descriptors and
results, not by pointers of their own. A side reads a buffer only after the
other side has finished writing it, and the crossing latency orders the two.
Each buffer has an owner, kept in the core.

==================  ===========================================================
Buffer              Owner states
==================  ===========================================================
Program (0 and 1)   Free, filling (with its tag), full, channel
Read (0 and 1)      Free, channel, full (with its CRC flag), draining
==================  ===========================================================

A program buffer is filled from ``ldpc_wr_`` by words whose tag matches the
open request, becomes full at 128 words, is given to the channel with its data
in phase, and is free again when that phase's result returns. A read buffer is
given to the channel with its data out phase, becomes full when the result
returns, streams its sector on ``ldpc_rd_`` (oldest full buffer first) and is
then free. The codec port keeps a queue (depth 16) of the sectors sent, with
slot, page, die and first and last sector flags. Each decode result pops it,
and a per-die accumulator, cleared on a first sector, collects decode failure
and CRC mismatch until the page's last sector produces the page status.

After a core reset the codec port waits for ``ldpc_flush_ack`` to be low,
raises ``ldpc_flush_req`` until the acknowledge comes and then reports the
flush done. Words and results that arrive meanwhile match no open fill and no
waiting sector, and are dropped. A channel reset returns the buffers held by
the channel to free, and the buffers held by the core keep their sectors. A
read sector on ``ldpc_rd_`` is not cut short by it.

2.8 Completion
--------------

The completion unit keeps, for each slot, the opcode, page count, tag, done
and fail counts, the 64-bit fail bitmap and the CRC, timeout and abort flags,
and an order FIFO of slots. Page status records come from two sources, the die
scheduler (program, erase, abort, timeout and invalid) and the codec port
(read pages). Each record is {slot, page, die, status byte}. One record is
taken per cycle, with alternating priority when both sources are valid.

A record enters the record register at the edge where it is taken. At the
next edge the slot's bitmap, counts and flags are updated and the status byte
is written into the status memory with its byte mask, bit 7 forced to 1. Once
the remaining page count of the head slot is 0, the completion register is
loaded at the following edge and ``cpl_valid`` rises. A last page status
therefore reaches ``cpl_valid`` three cycles after it is offered, when its
vector is the oldest and ``cpl_ready`` is high. A register release waiting for
the release port can hold the load back by up to two cycles, which still
meets the 5-cycle limit. The per-die counters are updated from the same
records.

2.9 Registers and settings
--------------------------

The register block reaches the core through one four-phase handshake with a
held bundle {operation, address, data}. The operations are the settings copy,
slot release, status byte read and counter read, and the core answers each with
an acknowledge and a 32-bit response. One access is served at a time, and a
pending settings copy goes before any core access requested after it. An
access takes about 4 register cycles to its acknowledge (two synchronizer
stages on each side, and a few core cycles that are short against the register
period), and the whole exchange about 7 cycles. The interface bounds of 16 and
32 register cycles leave at least twice that.

The datapath settings (die rates, sectors per page, ``T_WB``, ``BUSY_TIMEOUT``,
``BUS_WAIT`` and write protect) are held in the core. The channel receives
``BUS_WAIT`` in each descriptor and write protect through a synchronizer, and
the die rates act through the scheduler. After its reset the core asks for a
settings copy, with a level synchronized into the register domain, and keeps
``cmd_ready`` low until the copy has landed and the codec flush is done. A
register reset alone sends nothing, and the core keeps the settings it runs on.


3 Memories
==========

The thirteen macros are the platform's fake memories. None ships a usable
simulation model, so the project writes one for each, behind its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 14 20 6 36 12 12

   * - Group
     - Macro
     - Count
     - Organisation
     - Size (um)
     - Area (um2)
   * - Scatter list
     - ``fakeram_256x64``
     - 4
     - 1,024 entries of 64 bits, 16 slots x 64 pages
     - 16.72 x 42.0
     - 2,809.0
   * - Operation queue
     - ``fakeram7_64x28``
     - 4
     - 256 entries of 28 bits, 16 dies x 16 entries
     - 14.63 x 6.0
     - 351.1
   * - Data buffers
     - ``fakeregfile_128x64``
     - 4
     - Two per direction, 1 KB each, write and read port on different clocks
     - 8.36 x 33.6
     - 1,123.6
   * - Status bytes
     - ``fakeregfile_128x64``
     - 1
     - 1,024 bytes, row {slot, page bits [5:3]}, byte lane page bits [2:0]
       through ``wmask_in``
     - 8.36 x 33.6
     - 280.9

The macro area is 4 x 702.24 + 4 x 87.78 + 5 x 280.90 = 4,564.6 um2, taken as
4,565 um2.

The macro Liberty views are typical only, and sign-off derates them by 10%.
Their clock-to-output is 218 ps (240 ps derated) and their setup and hold are
50 ps. Every macro output is registered before any logic. A read therefore
leaves 1,176 - 35 - 240 = 901 ps of the core period for the route to its
register and that register's setup, and the timing figures that rest on these
views are estimates.


4 Clocks and modes
==================

4.1 Clocks
----------

The clock names below are the SDC names and are used by the locked limits.
Setup uncertainty is 3% of each period, and hold uncertainty is 10 ps.

==================  ==========================  ===============  ==============  ========================================================
Clock               Source                      Period           Setup unc.      Registers
==================  ==========================  ===============  ==============  ========================================================
``clk_core``        port ``clk_core``           1.176 ns         35.3 ps         Intake, scatter list, scheduler, codec port, completion
``clk_phy_fast``    port ``clk_phy_fast``       1.25 ns          37.5 ps         Fast-side select synchronizer of the channel mux
``clk_phy_slow``    port ``clk_phy_slow``       3.0 ns           90 ps           Slow-side select synchronizer of the channel mux
``clk_chan``        output of ``u_chan_mux``    1.25 or 3.0 ns   37.5 or 90 ps   Channel sequencer, channel side of buffers and crossings
``clk_reg``         port ``clk_reg``            10 ns            300 ps          Register block
``clk_scan``        port ``clk_scan``           10 ns            300 ps          Every register, in scan shift
==================  ==========================  ===============  ==============  ========================================================

4.2 Modes
---------

The three modes are timed from one SDC file each, in ``constraints/``. Each
defines the source clocks on their ports.

=================  =================================================  ==========================================================
Mode               Channel clock                                      Case analysis
=================  =================================================  ==========================================================
``full_rate``      ``clk_chan`` generated from ``clk_phy_fast``       ``scan_mode`` = 0, ``scan_en`` = 0, slow branch enable = 0
``compat_rate``    ``clk_chan`` generated from ``clk_phy_slow``       ``scan_mode`` = 0, ``scan_en`` = 0, fast branch enable = 0
``scan_shift``     ``clk_scan`` at every mux, no generated clock      ``scan_mode`` = 1
=================  =================================================  ==========================================================

Case analysis never holds a clock gate's enable or test enable at 1, because
OpenSTA then passes no rising edge through the gate. Scan shift therefore
leaves ``scan_en`` free and times it as an input. The flow repairs from SDC
files in which ``scan_en`` and ``scan_mode`` are free, and the sign-off modes
add the case analysis.

4.3 Clock muxes
---------------

The core and register clocks each pass one 2:1 scan mux at the corner
(``u_core_mux``, ``u_reg_mux``). ASAP7 has no mux cell, so ``nfc_clock_mux2``
is an inverter on the select (``u_select_inv``) and an ``AO22x2_ASAP7_75t_L``
(``u_ao22``). The channel mux ``u_chan_mux`` is built as below.

====================  ===========================  ============================================
Instance              Cell                         Function
====================  ===========================  ============================================
``u_fast_gate``       ``AND2x2``                   ``clk_phy_fast`` and the fast branch enable
``u_slow_gate``       ``AND2x2``                   ``clk_phy_slow`` and the slow branch enable
``u_branch_or``       ``OR2x2``                    Joins the two branches
``u_scan_mux``        ``nfc_clock_mux2``           Selects ``clk_scan`` under ``scan_mode``
====================  ===========================  ============================================

Each branch enable is synchronized by two flops on the falling edge of its own
PHY clock. A branch turns on only when the rate request asks for it and the
other branch's enable, synchronized into its own clock, is seen off. Because an
enable changes only while its clock is low, a branch stops after a full high
phase and starts with one, and the output stays low while both enables are off.
No phase at the mux output is then shorter than half the fast period (625 ps).
Each step of a switch takes two or three falling edges of the clock concerned.
The channel clock therefore stops for about 3 old and 3 new cycles, about 13 ns
in either direction, or 2% of one full-rate sector phase. The enables reach the
core through synchronizers as the acknowledge of the rate request.

4.4 Crossings
-------------

All clock sources are mutually asynchronous, and each crossing is a
synchronizer, a Gray-pointer FIFO or a handshake. Each is bounded by
``set_max_delay -ignore_clock_latency`` at the period of the faster of its two
clocks, with ``set_false_path -hold``. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal
     - From, to
     - Scheme
   * - ``phy_rb_n``
     - pin, core
     - One two-flop ``nfc_sync`` per die
   * - Descriptors
     - core, channel
     - ``nfc_cdc_fifo``, Gray pointers, depth 4
   * - Phase results
     - channel, core
     - ``nfc_cdc_fifo``, Gray pointers, depth 4
   * - Crossing unit reset
     - core, channel
     - Request and acknowledge through synchronizers
   * - Data buffers
     - core, channel
     - Register files, ownership passed with descriptors and results
   * - Register accesses and settings
     - register, core
     - Four-phase handshake with a held bundle and a held response
   * - Settings copy request
     - core, register
     - Level through a synchronizer
   * - Rate request
     - core, both PHY clocks
     - Falling-edge two-flop synchronizers in the mux
   * - Branch enables
     - each PHY clock, the other and core
     - Two-flop synchronizers
   * - Write protect
     - core, channel
     - ``nfc_sync``
   * - Slow branch enable to ``phy_rate``
     - slow PHY clock, channel
     - ``nfc_sync``
   * - Reset inputs
     - pin, each domain
     - ``nfc_reset_sync``


5 Resets
========

Each clock domain has its own reset port (``rst_core_n``, ``rst_chan_n`` and
``rst_reg_n``). Each passes through an ``nfc_reset_sync``, two flops on the
domain's tree clock with no asynchronous reset. Assertion and release are
both synchronized. Under ``scan_mode`` the synchronizer output is held
inactive. All other registers use it as a synchronous active-low reset, because
no ASAP7 scan flop has an asynchronous reset.

The port handshake signals of a domain are gated with its synchronizer output.
The ports close on the edge where that output falls, and the logic clears one
edge later. A transfer is therefore either completed and seen by the logic
before the clear, or not made at all, and no port output changes between
clock edges.

Each crossing FIFO is reset as a unit. A reset of either side clears both
sides' pointers through a request and acknowledge, and both sides' ports stay
closed until the acknowledge returns. A core reset alone drops the channel
side to idle through this handshake, and the phase on the bus is cut short. A
channel reset alone is seen by the core when the handshake completes, and the
core then settles the dies whose phases were lost (interface specification,
section 12.2).

After a core reset, the core copies the settings again from the register
block and runs the codec flush before it opens. While the core is in reset its
rate request follows the synchronized branch enables. The core thus takes
over the rate the channel runs at, and the mux request otherwise changes only
under the switch handshake.

The select synchronizers of the channel mux are the only flops with an
asynchronous reset. They are cleared by the chip reset, which is asserted
only while all three reset ports are low, and the fast branch comes up after
it. Clearing them asynchronously can end the channel clock with a short
pulse, which is harmless because the channel domain is held in reset until its
clock has run again. After the chip reset ends, the fast enable takes at most 3
fast cycles and the channel reset synchronizer another 3 cycles to clear the
logic, 7.5 ns in all. The interface asks for ``rst_chan_n`` to stay low 20 ns
after the chip reset ends, 2.7 times that.


6 Interfaces and ports
======================

6.1 Budgets
-----------

Ports are grouped by interface, and each prefix below is used by the locked
port budgets. All ports but ``phy_rb_n`` take ``BUFx4_ASAP7_75t_R`` as driving
cell and drive 2 fF, in all modes.

==============  =================  ==============  ============================================================
Prefix          Edge               Clock           Budget (max, min)
==============  =================  ==============  ============================================================
``cmd_``        north              ``clk_core``    590 ps, 40 ps
``cpl_``        north              ``clk_core``    590 ps, 40 ps
``ldpc_``       north              ``clk_core``    590 ps, 40 ps
``phy_``        south, west end    ``clk_chan``    440 ps at full rate, 1.05 ns at compatibility rate, 30 ps
``phy_rb_n``    south, west end    asynchronous    ``set_max_delay`` bound, 60 ps transition
``reg_``        west               ``clk_reg``     4.5 ns, 0 ps
``scan_``       west               ``clk_scan``    4.0 ns, 0 ps in scan shift, 40% of the timing clock otherwise
``clk_``        southwest corner
``rst_``        west, south end    asynchronous
==============  =================  ==============  ============================================================

The budgets are counted from the mean clock arrival at the port registers, so
the tree insertion does not come out of them. What remains of each period for
the path between the port and its register is derived below.

=====================  =========  =========  ============  =============  ======
Interface              Period     External   Uncertainty   Left inside    Share
=====================  =========  =========  ============  =============  ======
Core streams           1,176 ps   590 ps     35.3 ps       550.7 ps       47%
PHY, full rate         1,250 ps   440 ps     37.5 ps       772.5 ps       62%
PHY, compatibility     3,000 ps   1,050 ps   90 ps         1,860 ps       62%
Register port          10 ns      4.5 ns     300 ps        5.2 ns         52%
Scan shift             10 ns      4.0 ns     300 ps        5.7 ns         57%
=====================  =========  =========  ============  =============  ======

The 550 ps of the core streams hold about five gate levels besides the port
register, and each core-stream port is therefore registered at the boundary.
On hold, the minimum external delays leave 30 ps (core) and 20 ps (PHY) above
the 10 ps uncertainty. The register port's 0 ps minimum leaves -10 ps, and its
inputs need hold delay, which costs nothing at 100 MHz.

``phy_rb_n`` takes a fixed 60 ps transition instead of the driving cell and is
bounded by ``set_max_delay`` with no input delay. The sign-off ``sdc`` check
asks for a driving cell on every input. That item is listed as a tool
limitation, and a project check confirms the 60 ps transition. The project's
sign-off configuration lists ``phy_rb_n`` as a synchronizer crossing.

6.2 Pins
--------

The signal pins per edge at ``NUM_DIES`` = 16 are these.

======================  ===============================  ======  ====================  ================
Edge                    Interfaces                       Pins    Span                  Length per pin
======================  ===============================  ======  ====================  ================
North                   ``cmd_``, ``cpl_``, ``ldpc_``    425     x 30 to 185 um        0.36 um
South, west end         ``phy_``                         72      x 0 to 50 um          0.69 um
West                    ``reg_``, ``scan_``, ``rst_``    96      94 um                 0.98 um
Southwest corner        ``clk_``                         5
======================  ===============================  ======  ====================  ================

The densest group is ``ldpc_`` (197 pins on x 30 to 90 um), at 0.30 um per pin,
or six M5 tracks at the 48 nm pitch. The ``phy_`` count is 40 + 2 x
``NUM_DIES``.


7 Floorplan
===========

7.1 Outline
-----------

The outline is a 2:1 rectangle, wide along the north and south edges, sized at
54% starting utilization (cells and macros over the core area). With a cell
area A in um2, the core area is (A + 4,565) / 0.54 and its height is the
square root of half that. The plan's estimate of 5,000 um2 of cells gives
17,713 um2, or a core of 188.2 x 94.1 um, and the floorplan figures below use
that outline.

The first full-size synthesis at ``NUM_DIES`` = 16, recorded in ``runs/``,
gives the cell area and with it the outline. ``NUM_DIES`` is then chosen as the
value that comes nearest 50,000 placed cells, and the outline at 54% starting
utilization joins the limits as a die-area goal at RTL freeze.

7.2 Macros
----------

All macro pins are on the macro's west edge, on M4. Macros stand along the
south and east edges, flush with the core edge so that no short row is left
without taps, in mirrored pairs whose pin edges face a common logic channel of
10 to 12 um with room for hold buffers. With an 11 um channel the pairs are as
wide as below.

==================  ==============================  ===========  ==========
Pair                Macros                          Width        Height
==================  ==============================  ===========  ==========
Data buffers        2 x ``fakeregfile_128x64``      27.7 um      33.6 um
Scatter list        2 x ``fakeram_256x64``          44.4 um      42.0 um
Operation queue     2 x ``fakeram7_64x28``          40.3 um      6.0 um
==================  ==============================  ===========  ==========

The channel region (x 0 to 50 um) holds the clock muxes at the corner, the
channel sequencer next to the PHY pins and the register block along the west
edge. The four data buffers stand as two pairs in a column just east of it
(67.2 um of the 94 um height), so that the channel side and the codec side meet
in the pairs' channels. The upper pair is flipped so that the clock pins of all
four buffers face the corner and the channel tree stays short. The two scatter
pairs follow on the south edge. The south row of macros then ends at x 50 +
27.7 + 2 x 44.4 = 166.6 um, and the status register file stands on the east
edge under the ``cpl_`` pins. The operation queue pairs stand above scatter
pair A, next to the scheduler, and reach 42 + 2 x 6 = 54 um up with their
spacing still to add. The north half is kept for the logic that serves the
north-edge streams.

::

   north:  ldpc_ (x 30-90)             cmd_ (x 90-140)           cpl_ (x 140-185)
   +----------------------------------------------------------------------------+
   | registers  | buffers, read  | intake        die scheduler   completion [SB] |
   | (west)     | [RF pair]      |               [OQ pairs]                      |
   | channel    | buffers, prog  | [SL pair A]   [SL pair B]                     |
   | sequencer  | [RF pair]      |                                               |
   +----------------------------------------------------------------------------+
   south: phy_ (x 0-50), clk_ at the southwest corner

In the sketch RF marks a data buffer pair, SL a scatter list pair, OQ the
operation queue pairs and SB the status register file.

7.3 Pins and routing
--------------------

Pins are placed by script from port-name queries, on the edges and spans of
section 6.2. Signals route on M1 to M7.


8 Clock trees
=============

The skew limit is 80 ps in every domain, and for the channel clock at both
rates. Insertion is at most 350 ps for the core clock from its pin and 380 ps
for the channel clock from the PHY pin through the mux. The corner cells count
against those caps, and clock cells are LVT or SLVT. The table below splits
each cap.

=============  ==================  ======  ======================  ======
Clock          Pin to mux output   Trunk   Tree below the taps     Total
=============  ==================  ======  ======================  ======
``clk_core``   100 ps              120 ps  130 ps                  350 ps
``clk_chan``   200 ps              none    180 ps                  380 ps
=============  ==================  ======  ======================  ======

The core clock passes a port buffer and one AO22 scan mux (about 50 ps at SS)
before its tree, and the channel clock a port buffer, an AND2 branch gate, the
OR2 and the AO22 scan mux, which sets the first column.

The core tree is the risk. Its root is at the southwest corner and its sinks
reach the northeast corner, 188 + 94 = 282 um away. A placed trunk of large
buffers on M5 and M6, with a double-width rule, runs from the scan mux to taps
in the core region, and the tree builder works below the taps. The channel
tree stays in the channel region and the buffer column, within about 80 um of
the corner. Each net behind a clock gate is listed to the tree builder, and
gated branches are balanced after the tree, because the builder does not
balance them below a listed trunk. Skew is measured at the first tree run,
before the trunk is frozen. Macro clock pins are disconnected before the tree
is built and joined to the register tree afterwards, so that the macros are
not clocked early on a tree of their own.


9 Power
=======

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 and M8 straps, with
the block's supply pins on the M8 straps. Macros get an M5 macro grid over
their M4 supply pins.

The static drop limit is 2% of the supply on each rail, at the workload's
power. The block is flat, so the whole 2% is the share of its own grid,
measured from its M8 pins. The chip's grid above those pins has a separate
share, and the two drops add.

===================  ============  ================
Corner               Supply        2% per rail
===================  ============  ================
Nominal              0.70 V        14.0 mV
SS                   0.63 V        12.6 mV
===================  ============  ================

The sign-off configuration adds 3 mW for each 256x64 macro, 2 mW for each
128x64 and 1 mW for each 64x28, 4 x 3 + 5 x 2 + 4 x 1 = 26 mW in all, or
37 mA at 0.70 V. The logic power comes from the activity of the testbench
workload run.


10 Scan
=======

Every functional flop becomes a scan flop (``SDFH``, whose only output is
``QN``, so that chains invert), stitched into eight chains that never cross a
clock domain: six on the core clock, one on the channel clock and one on the
register clock. Chains are stitched by location after global placement and
never end on a synchronizer's first stage. Reset synchronizers and the channel
mux's select synchronizers are not scanned. Clock gates take ``scan_en`` on
their test enable. The chain lengths follow from the first synthesis, and a
pattern shifts in the length of the longest chain times 10 ns.


11 Verification
===============

11.1 Models
-----------

The specification and a Python reference model come before the RTL. The
model takes the same command, codec and PHY traffic as the block, with a die
model behind the PHY, and gives the expected completions, status bytes, bus
cycles and codec streams.

The ordering rules of the channel are model-checked in Murphi before the
scheduler and completion RTL, at the smallest size at which requests collide
(two slots, two dies, two pages per vector and two sectors per page). One
model covers the messages between intake, dispatcher, die queues, scheduler,
sequencer, codec port and completion, with the rate switch, the codec flush
and each reset. A message that a state does not expect is an error. The other
follows the queue and completion pipelines cycle by cycle, with their tables
and only the stalls and bypasses stated here. Both check ownership, data,
order and deadlock. ``make model`` runs them outside CI (``rumur``, C compiled
with ``-O2 -mcx16``, idle fields undefined). A model that runs past five
minutes is cut down, and this section then says what it leaves out.

11.2 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the interface specification by someone other than the RTL's author. Its die,
PHY and codec models hold ready/busy high for tWB after 30h, 10h and D0h,
return read words at a random latency and toggle ready/busy at random times.
The runs are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - Workload
     - Sustained full-rate traffic against the reference model. Prints
       ``FIGURE bus_fill_pct``, the share of channel cycles from the first to
       the last strobe of each data phase that carry a strobe (goal 100), and
       gives the activity for power
   * - Single die
     - All pages of many vectors on one die, with ``cmd_ready`` high while a
       slot is free and other dies still issuing
   * - Collisions
     - Scatter bank and queue bank collisions forced
   * - Read back-pressure
     - ``ldpc_rd_ready`` held low at the end of a vector, and status bytes of
       a failed vector read after later vectors complete
   * - Errors
     - Program fail, erase fail, bus CRC mismatch, decode failure, busy
       timeout, invalid die and opcode
   * - Core reset
     - Core reset alone in mid-traffic, with the codec model still sending,
       non-default settings, and an access in the first cycle after the reset
   * - Channel reset
     - Channel reset alone during reads, data in, tPROG and erase, with
       ``ldpc_rd_ready`` throttled
   * - Register reset
     - Register reset alone in mid-traffic with compatibility-rate dies
   * - All resets
     - All three resets together under the power-on rule
   * - Rate switch
     - Full, compatibility and full rate with traffic between

Each reset run asserts its reset between clock edges with a transfer offered
and checks that none is accepted after the ports close. The runs together stay
under 40 seconds.

11.3 Project checks
-------------------

Short project scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Target
   * - Insertion and skew per domain, at SS and FF
     - Section 8, the channel clock at both rates
   * - SLVT share
     - At most 25% of cells
   * - Utilization
     - 54% at the start of placement
   * - Floorplan and scan targets, in CI
     - Utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers on the placed design
   * - Scan shift simulation
     - A pattern through each chain
   * - Four-state reset simulation (Icarus)
     - No control output unknown after reset
   * - Ready/busy transition
     - 60 ps on ``phy_rb_n`` in all modes
   * - Rate switch simulation, RTL and final netlist
     - No channel clock phase under 625 ps at the mux output, no lost sector

The rate switch simulation has no cell delays, like the sign-off gate
simulation. The fast clock's own phases are then 625 ps exactly, and any
shorter phase is a switching glitch. The pulse-width check of static timing
judges duty-cycle change along the tree. The block is flat, and no timing
across a hierarchy needs a script of its own.


12 Sign-off
===========

Sign-off is the installed ``signoff`` command, configured in
``signoff/downham_nfc.toml`` on the locked limits in
``signoff/downham_nfc.limits.toml``. It covers the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, setup and
hold in all three modes with extracted parasitics and 5% OCV, port budgets and
skew at port registers, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static IR drop, and DRC and LVS. Setup is checked
at SS (0.63 V, 100 C) and hold at SS and FF.

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants
from the first landing whose testbench passes and coverage from RTL freeze.
It also runs the flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, and ``signoff run --early`` on the placed design.
``make signoff`` rebuilds the block from a clean checkout to GDS and runs the
command and the project checks. The design is signed off when one such run
gives SIGNOFF PASS and those checks pass. Until then each miss stands in
``signoff/pending`` with its figure.

No synthesis, testbench, model or sign-off run has been made at this revision.
The figures of sections 7 to 9 are the plan's and are replaced by measured
ones as the runs are recorded in ``runs/``.
