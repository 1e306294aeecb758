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
Die queue               16 operations per die, and the running one
======================  =====================================================

``NUM_DIES`` sets the per-die logic, the chip enable and ready/busy widths and
most of the cell count. The memories keep their sizes at any value.


2 Units and pipeline
====================

2.1 Units
---------

Each unit below is one module, listed with its instance and clock. Every SRAM,
clock gate, clock mux and synchronizer sits behind a wrapper, and each memory
wrapper registers the macro output before any logic.

.. list-table::
   :header-rows: 1
   :widths: 20 28 10 42

   * - Module
     - Instance
     - Clock
     - Function
   * - ``nfc_clocks``
     - ``u_clocks``
     - all
     - Clock muxes and one reset synchronizer per domain, at the corner
   * - ``nfc_chan_clock_mux``
     - ``u_clocks.u_chan_mux``
     - PHY
     - Glitch-free selection of the fast or slow PHY clock
   * - ``nfc_clock_mux2``
     - ``u_core_mux``, ``u_reg_mux``, ``u_scan_mux``
     - all
     - Scan clock mux built from an inverter and an AO22
   * - ``nfc_reset_sync``
     - ``u_core_reset``, ``u_chan_reset``, ``u_reg_reset``
     - each
     - Two-flop reset synchronizer, held inactive under ``scan_mode``
   * - ``nfc_sync``
     - one per synchronized bit
     - each
     - Two-flop synchronizer for one bit
   * - ``nfc_clock_gate``
     - ``u_slot_gate`` (16), ``u_die_gate`` (16)
     - core
     - Clock gate of one completion slot or die counter
   * - ``nfc_intake``
     - ``u_intake``
     - core
     - Takes vector commands, allocates slots and writes the scatter list
   * - ``nfc_scatter``
     - ``u_scatter``
     - core
     - Page entries of all 16 slots in four 256x64 banks
   * - ``nfc_die_sched``
     - ``u_sched``
     - core
     - Settings, ready/busy synchronizers, ticks and the six units below
   * - ``nfc_dispatch``
     - ``u_sched.u_dispatch``
     - core
     - Moves pending pages into the die queues in submission order
   * - ``nfc_die_queue``
     - ``u_sched.u_queue``
     - core
     - Per-die queues in four 64x28 banks, each head held in flops
   * - ``nfc_die_engine``
     - ``u_sched.engine[d].u_engine``, one per die
     - core
     - Phase sequence, guard and timeout of the die's running operation
   * - ``nfc_phase_issue``
     - ``u_sched.u_issue``
     - core
     - Round-robin phase issue, rate grouping, rate switch and results
   * - ``nfc_buffer_track``
     - ``u_sched.u_buffers``
     - core
     - Owner of each program and read buffer
   * - ``nfc_first_set``
     - ``u_upper_first``, ``u_lower_first``
     - core
     - Lowest set bit, for the round-robin pick
   * - ``nfc_codec_port``
     - ``u_codec``
     - core
     - Program fill, read drain, decode result queue and codec flush
   * - ``nfc_cdc_fifo``
     - ``u_desc_fifo``, ``u_result_fifo``
     - core, channel
     - Gray-pointer FIFO of depth 4 with a unit reset
   * - ``nfc_data_fifo``
     - ``u_prog_fifo0``, ``u_prog_fifo1``, ``u_read_fifo0``, ``u_read_fifo1``
     - core, channel
     - One-sector buffer in one 128x64 register file
   * - ``nfc_chan_seq``
     - ``u_chan_seq``
     - channel
     - Runs each descriptor as a bus phase and returns its result
   * - ``nfc_phase_engine``
     - ``u_chan_seq.u_engine``
     - channel
     - Bus cycle sequence of one phase
   * - ``nfc_scrambler``
     - ``u_chan_seq.u_scrambler``
     - channel
     - Scrambler mask, 16 LFSR steps per word
   * - ``nfc_crc32``
     - ``u_chan_seq.u_crc``
     - channel
     - Bus CRC-32, 16 bits per cycle
   * - ``nfc_completion``
     - ``u_completion``
     - core
     - Per-slot state, status bytes, in-order completions and die counters
   * - ``nfc_regs``
     - ``u_regs``
     - register
     - Register port, settings and the register side of the core link
   * - ``nfc_reg_bridge``
     - ``u_bridge``
     - core
     - Core side of the register link and the settings copy
   * - ``nfc_sram_256x64``, ``nfc_sram_64x28``, ``nfc_regfile_128x64``
     - in the units above
     - as used
     - Memory macro with an output register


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
one cycle. The dispatcher scans one page per core cycle and shares the queue
banks with the per-die head refill (section 2.5). The codec side of each data
buffer moves one word per core cycle, and the channel side one 16-bit quarter
word per channel cycle. The completion unit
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

The dispatcher keeps the vectors in flight in an order list, by sequence
number, and one resume position {vector, page} for each die. Every page of a
die before its resume position has been pushed, and a page is pending while it
lies at or after that position, so no per-slot bitmap is kept. A pass scans
the order list from the oldest vector, one page per cycle, reads each page's
entry from the scatter list and decides on it five cycles later. A pending page
is pushed onto its die's queue if the die is not blocked in the current pass,
its queue has room and the queue accepts the push. Otherwise the die is marked
blocked for the rest of the pass, so that its later pages cannot overtake the
one that waits. A full queue thus holds back only its own die, and each die
receives its pages in submission order. Pages with an invalid die, and all
pages of a vector with the reserved opcode, form one more class that goes to
the completion unit as invalid, one record at a time, in scan order.

A vector is marked clean once a pass has reached its last page and left none
of its pages behind. Later passes skip a clean vector in one cycle, and clean
vectors leave the order list from its head. A pass ends at the youngest vector,
and the blocked flags clear when the next pass starts. A new vector, an entry
taken from the queue of a blocked die, a refused push and a busy invalid
record each ask for another pass.

The queues hold 16 entries of 28 bits ({slot, page, row}) per die, 256 in all,
in four 64x28 banks. The bank is die bits [1:0] and the row is {die bits
[3:2], entry}. Each die's head operation is held in flops beside the banks,
so that issue can look at all 16 heads at once. The head stays there until its
operation ends (its page status is taken, or the last data out result of a
read returns), while its bank entry frees as it moves into the head. A die
therefore holds up to 17 operations.

A head is refilled only when it is empty, with no refill in the cycle of the
take and no bypass from the dispatcher into the head flops. Each bank refills
its lowest die that needs it. The refill is a bank read, the wrapper's output
register and a load, so an entry pushed into an empty queue in cycle t can be
taken from cycle t + 6, and the next entry after a take in cycle t from cycle
t + 5.

A push is first held in a write register, which writes its bank in the next
cycle. If a refill read holds that bank, the write waits one cycle and the
bank starts no refill in that cycle, so writes and refill reads each wait at
most one cycle. While the write register waits, the queue refuses the next
push. The dispatcher then leaves that page pending, blocks its die and asks for
another pass, rather than holding the page at the queue.

2.6 Operations and phase issue
------------------------------

Each die runs one operation at a time from its queue head, as a sequence of
bus phases (interface specification, section 8.4). A die has at most one
phase in the crossings and the sequencer, and requests its next phase only
after the result of the previous one has been taken. The data out sectors of
one die are therefore separated by the result crossing latency, and other dies
fill the gap.

Every operation starts with a wait until the die's synchronized ready/busy
input shows ready. A busy timeout on that wait fails the page with status 85h
and issues no phase. The first operation of each die after a core reset, and
the next operation after an aborted page, first waits behind the ready/busy
guard, because the die may still be inside tWB of a confirm it took. That
guard counts from the start of the operation, which is at or after the end of
the unit reset or the abort. After a phase that ends with 30h, 10h or D0h the
input is ignored until it has been seen low since the phase was issued, or
until the guard has passed. This guard counts from the cycle in which the
phase's result is taken, never from the push, because the descriptor can wait
behind a 514-cycle compatibility-rate phase.

A program asks the codec for its sectors once the result of its 80h phase has
returned, one sector at a time as program buffers become free, and issues a
data in phase for each full buffer. A read issues a data out phase only when a
read buffer is free.

The scheduler builds at most one descriptor every three core cycles, and picks
round-robin among the dies with a phase ready. Dies whose rate bit matches the
current channel rate go first. The rate is switched when none of them has a
phase ready and a die of the other rate has one, or when 32 phases have been
picked in a row while a die of the other rate had a phase ready, to avoid
starving the other rate. An outstanding-phase counter is incremented on each
descriptor push and decremented on each result pop. It is cleared when a unit
reset of the crossings completes, from either side, because the results of the
phases then in flight are lost. A switch proceeds as follows.

1. Issue stops.
2. The scheduler waits until the counter is 0 and no descriptor is held for
   the crossing. Every descriptor returns one result, and the sequencer pushes
   a result only after the last channel cycle of its phase and after the last
   returned word of a read, so the channel is then idle.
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
Program (0 and 1)   Free, filling (for one die), full, channel
Read (0 and 1)      Free, channel, core (full or draining)
==================  ===========================================================

One fill is open at a time. A program buffer is filled from ``ldpc_wr_`` by
words whose tag matches the open request, becomes full at 128 words, is given
to the channel with its data in phase, and is free again when that phase's
result returns. When the two buffers hold sectors of one die, the later one
waits until the earlier one is free again. A read buffer is given to
the channel with its data out phase, passes to the core when the result
returns, streams its sector on ``ldpc_rd_`` in the order of the results, and
is free once its last word has been taken. The codec port keeps a queue (depth
16) of the sectors sent, with slot, page, die, CRC flag and first and last
sector flags. Each decode result is matched to the oldest waiting sector by
order. A per-die accumulator, cleared on a first sector, collects decode
failure and CRC mismatch until the page's last sector produces the page status.

From release 1.1 the result's tag is checked as well. Tag bits [13:4] are
registered at the port beside the fail bit (``res_tag``, without reset), and in
the cycle in which the result is taken they are compared with the slot and page
of the queue entry that the result pointer selects. Bits [3:0] are not
compared. A mismatch is ORed into that entry's fail bit at the edge where the
pointer advances, with no stage between, so it passes the per-die accumulator
as ``ldpc_res_fail`` does and is charged to the waiting sector. It also sets
``tag_mismatch_seen``, which only the core reset clears. The compare is not
made at the port, because a result is taken in the cycle after its transfer
and the core-stream budget leaves room for about five cell levels (section
6.1). From the flops, the path through the 16:1 entry selection, the compare,
the take and the write enable of the fail bit is estimated at 0.5 to 0.7 ns at
SS against the 1.14 ns left after uncertainty. In run r07 no path through
the compare is among the 23 worst setup paths of full rate at SS, whose
worst has 26.4 ps of slack. The flag reaches the register
block as bit 31 of the bridge's response to a ``SLOT_HELD`` access, in the
response register that already crosses to the register domain, so the check
adds no crossing. Release 1.0 matched results by order alone and did not use
``ldpc_res_tag``.

When a channel reset aborts a program page, its full buffers return to free
at once. A buffer still filling for it keeps its open request, discards
the words, and returns to free when all 128 words of the sector have arrived.
No new request opens before then, so words sent for a cancelled request can
never match a later request that reuses the slot, page and sector. A buffer
granted to a program in the cycle of its abort is filled and dropped in the
same way. The interface specification requires the codec to send every word
of a request it has taken.

After a core reset the codec port waits for ``ldpc_flush_ack`` to be low,
raises ``ldpc_flush_req`` until the acknowledge comes and then reports the
flush done. Words and results that arrive meanwhile match no open fill and no
waiting sector, and are dropped. All buffers are free after a core reset, and
none is given out again before the unit reset of the crossings has completed,
because no descriptor is issued before then. A channel reset returns the
buffers held by the channel to free, and the buffers held by the core keep
their sectors. A read sector on ``ldpc_rd_`` is not cut short by it.

2.8 Completion
--------------

The completion unit keeps, for each slot, the opcode, page count, tag, done
and fail counts, the 64-bit fail bitmap and the CRC, timeout and abort flags,
and an order list of slots. Page status records come from two sources, the die
scheduler (program, erase, abort, timeout and invalid, lowest die first and
invalid pages last) and the codec port (read pages). Each record is {slot,
page, die, status byte}. One record is taken per cycle, with alternating
priority when both sources are valid. A counter read that is waiting closes
both inputs for one cycle, so that it cannot be starved.

The completion path has no bypass. A record enters the record register at the
edge where it is taken. At the next edge the slot's bitmap, counts and flags
are updated, its done flag is set if this was its last page, and the status
byte is written into the status memory with its byte mask, bit 7 forced to 1.
At the following edge the completion register is loaded if the slot is the
oldest, and ``cpl_valid`` rises. A last page status taken in cycle 0 therefore
gives ``cpl_valid`` in cycle 3. The load waits only while the completion
register is held by ``cpl_ready`` low, or for up to two cycles while a
register release waits for the release port, which still meets the 5-cycle
limit. The per-die counters are updated from the same records.

A slot whose completion is taken without a failed page is released through a
registered port to intake, which frees it one edge later. A header can
therefore take that slot at the second edge after the completion handshake.
A vector with a failed page marks its slot held, and the slot keeps its status
bytes until a ``SLOT_RELEASE`` write names it. A ``SLOT_RELEASE`` write that
names a slot which is not held is dropped.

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
``cmd_ready`` low until the copy has landed and the codec flush is done. The
die engines and phase issue also wait for that copy. The settings in the core
have no reset, so they are undefined from power-on until the first copy lands,
and a core reset alone keeps them until the copy after it lands. Write
protect is the exception: its output is forced on until the first copy after
power-on or a core reset lands, so that ``phy_wp_n`` is never unknown and errs
on the safe side (interface specification, section 8.4). A register reset
alone sends nothing, and the core keeps the settings it runs on.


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
core through synchronizers as the acknowledge of the rate request. The request
itself is a register of the mux on the core clock, loaded by the scheduler.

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
side to idle through this handshake, and the phase on the bus is cut short.

A channel reset alone is seen by the core when the handshake completes. A
descriptor still held for the crossing is then dropped, the outstanding-phase
counter clears, and each die whose phase was in flight settles it as the
interface specification lists in section 12.2. Only a lost read command,
program command or data in phase aborts its page. A lost data out or status
phase is issued again, so a read whose command result has returned (die in
tR) is never aborted and no read completes ahead of its own data. Busy seen is
kept from the moment a confirm phase (10h, or the erase command with D0h) is
issued, and the guard that decides whether a lost confirm is polled counts
from the cycle in which the core sees the reset.

A core reset drops every vector in flight without a completion. A die keeps
running what it had taken, so a program past its 10h still completes on the
die, and the die's next operation waits behind the guard (section 2.6). After
a core reset, the core copies the settings again from the register block and
runs the codec flush before it opens. The rate request register sits in the
channel clock mux on the core clock and is cleared only by the chip reset, so
a core reset neither moves the request nor cuts a switch in progress. The
scheduler loads it only under the switch handshake, and after a core reset it
issues nothing until the synchronized enables match the request, so a core
reset never changes the channel rate under a running phase (review row V2).

The select synchronizers of the channel mux and its rate request register
are the only flops with an asynchronous reset. They are cleared by the chip reset, which is asserted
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
area A in um2, the core area is (A + 4,565) / 0.54. Its height is the square
root of half that, rounded to whole rows of 0.27 um, and its width is twice
the height, rounded to whole sites of 0.054 um.

The first full-size synthesis (run r01, at commit ``cafca43``) gave the
figures below at ``NUM_DIES`` = 16.

====================================  ===================================
Figure                                Run r01
====================================  ===================================
Standard cells after synthesis        36,518
Flops                                 7,877
Clock gates                           32
Cell area after synthesis             4,980 um2
Cells after detailed placement        37,701
Core                                  187.92 x 93.96 um (348 rows)
Core area                             17,657 um2
Starting utilization                  54.0%
Utilization after detailed placement  58.2%
====================================  ===================================

With A = 4,980 um2 the rule above gives 17,676 um2 and a height of 94.01 um,
which rounds to 348 rows (93.96 um) and a width of 187.92 um. Sixteen dies is
the top of the accepted range, so ``NUM_DIES`` stays at 16. The block is about
38,000 placed cells before the clock tree and hold buffers, and that counted
figure replaces the earlier estimate of 50,000. The outline at 54% starting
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
balance them below a listed trunk. Macro clock pins are disconnected before
the tree is built and joined to the register tree afterwards, so that the
macros are not clocked early on a tree of their own.

The first clock tree (run r02, recorded in
``runs/r02_clock_tree_and_route.rst``) gave the figures below, measured from
each clock's source pin to the register clock pins.

=============  ======  =========  ==================  =========
Clock          Corner  Registers  Insertion (ps)      Skew (ps)
=============  ======  =========  ==================  =========
``clk_core``   SS      7,120      271.6 to 321.8      50.2
``clk_chan``   SS      571        206.9 to 235.8      28.9
``clk_reg``    SS                 133.6 to 139.2      5.6
``clk_core``   FF      7,120      185.2 to 226.9      41.7
``clk_chan``   FF      571        131.4 to 159.3      27.9
=============  ======  =========  ==================  =========

Every figure is inside its limit, with 28 ps of insertion left on the core
clock at SS and 30 ps of skew left in the core domain. In scan shift the scan
clock reaches every register through the three muxes. Before any balance it
showed 188 ps of spread at SS in this run, and ``clk_scan`` is one domain, so
the 80 ps skew limit applies to it. Delay cells on the scan legs into the
channel and register muxes now balance the three trees (design review, row
A1), and run r05 measured 28.9 ps at SS and 35.4 ps at FF after routing.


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

The specification and a Python reference model (``model/nfc_ref.py``) come
before the RTL. The reference model takes the same command, codec and PHY
traffic as the block, with a die model behind the PHY, and gives the expected
completions, status bytes, bus cycles and codec streams. Its self-test runs 50
checks.

The ordering rules of the channel are model-checked in Murphi. The message
model (``model/nfc_messages.m``) covers intake, dispatcher, die queues,
per-die operations, both crossings, the channel sequencer with a NAND die
behind it, the codec port, completion, the rate switch with its
outstanding-phase counter, and a core or channel reset alone with the unit
reset of the crossings and the codec flush. A message that a state does not
expect is an error. The pipeline model (``model/nfc_pipeline.m``) follows the
completion pipeline and the die-queue bank cycle by cycle. Both run at the
smallest size at which requests collide, which is two dies (die 0 at full
rate, die 1 at compatibility rate), two slots, two pages per vector, a die
queue of one entry, crossings of two entries and one sector per page.
Deadlock freedom is checked as the liveness property that, once resets stop, a
state in which every vector is done or lost can be reached from every
reachable state. The stuck-state check is off, because a finished run has
nothing left to fire. Idle fields are undefined, so that they add no states.

``make model`` builds each run with ``rumur`` 2025.02.02 and ``gcc -O2
-mcx16``, and fails on an error, an unhit cover, a liveness violation, a crash
or a run over 300 s. Each run changes a few constants of its model, as listed
below with the figures of the ``make model`` runs on a 15-core machine.

=====================  =======================================  ==========  ===========  ===========
Run                    Constants changed                        States      Rules fired  Check time
=====================  =======================================  ==========  ===========  ===========
messages flow          none (3 vectors, no reset, no fault)     3,191,833   14,732,030   80 s
messages faults        VECTORS=2 FAULTS=1                       1,381,327   6,032,064    31 s
messages resets        VECTORS=2 RESETS=1                       2,709,588   13,199,689   63 s
messages sectors       VECTORS=1 SECTORS=2 RESETS=1 FAULTS=1    66,823      316,511      1 s
pipeline completion    CLOCK_QUEUES=false                       16,788      86,552       1 s
pipeline queues        CLOCK_COMPLETION=false                   9,600       32,192       under 1 s
=====================  =======================================  ==========  ===========  ===========

Every run passes and every cover is hit. The whole ``make model``, reference
self-test included, took 3 min 58 s from a clean build directory, of
which about 55 s is compiling the four message verifiers. The liveness pass
is mostly single-threaded and takes most of each message run. Each model, and
the reference self-test, was seen to fail once on a copy with one planted
change, and ``make model`` stops on a misspelt constant.

The models leave out the following.

* Bus CRC errors, which change no message.
* The register block, its settings copy and a register reset.
* ``cpl_ready`` stalls in the message model, where the host takes each
  completion at once. The pipeline model has the stall.
* The words within a sector.
* More than one reset per run. Faults and resets are combined only in the
  sectors run, which has a single vector.
* An invalid die on page 0. Page 0 of every vector is on a real die.
* Short busy periods. Busy is taken to outlast the ready/busy synchronizer,
  and the guard to exceed the die's own tWB.
* Starvation. Liveness is reachability of completion, not completion under a
  fair schedule, so the bound on the rate grouping is not checked.
* Two sectors per page in the main runs. Only the sectors run has them.
* The result tag check of release 1.1. The message model asserts that every
  result carries the tag of the sector it is matched to, so the check could
  never fire there.
* Vector and entry numbers beyond 4 and 8, which the pipeline model keeps
  modulo those values. Its two parts run separately because they share no
  state.

The models found seven failing cases against the ordering rules as first
written (M1 to M7), and fix fifteen points that those rules left open (D1 to
D15). Each is now a rule of this specification, stated in the section listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 70 22

   * - Rule
     - Subject
     - Section
   * - M1
     - A core reset never changes the channel rate under a running phase
     - 5
   * - M2
     - Every operation waits for ready, behind the guard after a core reset or
       an abort
     - 2.6
   * - M3
     - The outstanding-phase counter clears at a unit reset of the crossings
     - 2.6, 5
   * - M4
     - Program buffers of an aborted page return to free
     - 2.7
   * - M5
     - A cancelled program request stays open until its 128 words arrive
     - 2.7
   * - M6
     - No read completes ahead of its own data after a channel reset
     - 5
   * - M7
     - Queue writes and head refills each wait at most one cycle
     - 2.5
   * - D1
     - One phase per die in the crossings and the sequencer
     - 2.6
   * - D2
     - The guard after a confirm counts from its result
     - 2.6
   * - D3
     - A lost confirm is polled if busy was seen, else aborted
     - 5
   * - D4
     - A lost status phase is issued again
     - 5
   * - D5
     - A read in tR survives a channel reset
     - 5
   * - D6
     - Buffer owners after a channel or a core reset
     - 2.7
   * - D7
     - A release of a slot that is not held is dropped
     - 2.8
   * - D8
     - A queue entry frees when it moves into the head
     - 2.5
   * - D9
     - Order list, pending test and blocked flags of the dispatcher
     - 2.5
   * - D10
     - Decode results are matched by order
     - 2.7
   * - D11
     - A core reset drops the vectors and the dies finish their operations
     - 5
   * - D12
     - Completion path latency and stall
     - 2.8
   * - D13
     - Slot reuse after a completion, and held slots
     - 2.8
   * - D14
     - Head refill timing
     - 2.5
   * - D15
     - Bound on the rate grouping
     - 2.6

The RTL meets these rules in a form that differs from the models in seven
points, which the model runs therefore do not cover. A read is never aborted
once its command result has returned, because a lost data out phase is issued
again (M6). A push refused at a waiting queue write returns to the dispatcher
scan instead of waiting at the queue (M7). The queue head stays in flops until
its operation ends (D8). The dispatcher keeps per-die resume positions instead
of a pending bitmap per slot (D9). The completion path takes 3 cycles where the
pipeline model has 4 (D12), and a head refill takes 5 or 6 cycles where it has
4 (D14). A slot freed by a completion can be taken by a header at the second
edge after the handshake, where the model allows the next cycle (D13). The
guard of M2 counts from the start of the next operation, which is
no earlier than the model's point.

11.2 Testbench
--------------

The self-checking top-level testbench (``tb/nfc_tb.sv``) is written from this
specification and the interface specification by someone other than the RTL's
author. Its die model holds ready/busy high for a random time up to tWB
(100 ns) after 30h, 10h and D0h, or for all of tWB where a run asks for it,
and can give busy periods too short to pull ready/busy low. The PHY model
returns read words after a latency that each run sets (3 to 40 channel
cycles). A bus monitor checks the strobe rules, one chip enable at a time, the
rate of each die's phases, rate changes only between phases, channel outputs
that move only at edges of the PHY clock in use, and ``phy_wp_n`` low while
the channel is in reset. Every core and register output is checked to move
only at an edge of its own domain's clock, and no port may accept a transfer
from the third edge after its reset input falls.

A run is selected with ``+test=NAME``, and the runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``+test=workload``
     - Full-rate programs and reads on every die, two sectors per page.
       Prints ``FIGURE bus_fill_pct``, the share of channel cycles from the
       first to the last strobe of each data phase that carry a strobe (goal
       100), and gives the activity for power
   * - ``+test=compat``
     - Eight dies at compatibility rate beside eight at full rate, then every
       die at compatibility rate, then ``BUS_WAIT`` written alone
   * - ``+test=rate_switch``
     - Full, compatibility and full rate with traffic queued, other-rate work
       waiting while the last read of a group returns its words, core and
       channel resets inside switches, and write protect set and cleared
       through ``clk_scan`` in scan mode
   * - ``+test=reset_core``
     - Core reset during a compatibility-rate phase with core register reads
       in flight, during a program fill, with a completion, a read word and a
       program request offered, inside the page beats of a vector, held long
       with non-default settings, with the codec still sending old words of
       slot 0, page 0, sector 0, and right after an erase confirm with new work
       for that die
   * - ``+test=reset_chan``
     - Channel reset during tPROG with a data in phase, during an erase with a
       data out phase, during program fills (also with slow codec data), at
       compatibility rate, four times in data out phases of mixed-rate
       traffic, while a read sector streams with ``ldpc_rd_ready`` throttled,
       and together with a core reset at compatibility rate, which keeps the
       rate
   * - ``+test=reset_reg``
     - Register reset in mid-traffic with compatibility-rate dies and a core
       read in flight, a master that drops its access in the reset, core,
       channel and register resets in turn between clock edges with transfers
       moving, and a status byte read in flight across a core reset
   * - ``+test=reset_all``
     - All three resets together in mid-traffic under the power-on rule, core
       resets at each step of the codec flush handshake, and a second core or
       channel reset inside the crossing reset of the first, at both rates
   * - ``+test=errors``
     - Program fail, erase fail, bus CRC mismatch alone and with a decode
       failure, the reserved opcode, a busy timeout (``BUSY_TIMEOUT`` 6000)
       with the stuck die's next page timing out as well, write protect, and a
       busy timeout on every die
   * - ``+test=full_slots``
     - Eighteen pages on die 0 while other dies are served, then every slot in
       use with ``cmd_ready`` low
   * - ``+test=backpressure``
     - Stalls on every stream, stray codec words, late program fills, delayed
       decode results, short busy periods, a read held on ``ldpc_rd_`` at the
       end of its vector, and counter reads during traffic
   * - ``+test=order``
     - A failed vector held while later vectors complete, then its status
       bytes read and its slot released, 64 invalid pages back to back, a stray
       decode result, a release of a slot that is not held, the completion
       latency (``FIGURE cpl_latency_cycles``, at most 8 core cycles after the
       last decode result), and a vector announced as a completion loads with
       1 to 14 vectors waiting
   * - ``+test=collisions``
     - Eight dies on queue banks 0 and 1 with erase and read vectors, and both
       program buffers full for one die

Release 1.1 keeps the twelve runs and adds its checks to them through
``eco/tb.patch``. Every run expects ``ID`` version 02h and ends with a
``SLOT_HELD`` read whose bit 31 must be 0. ``+test=errors`` sends results
whose tags differ only in bits [3:0] (pages pass, flag 0), then a wrong slot on
a last sector and a wrong page on the first sector of a two-sector page in
mid-traffic, and a wrong page inside 16 results taken back to back. It checks
each page's status byte, the vector's fail bitmap and count and bit 31, keeps
the flag through a channel reset alone and a register reset alone, and clears
it by a core reset with a ``SLOT_HELD`` read in the first register cycle after
that reset ends. ``+test=reset_core`` sets the flag, asserts a core reset with a
read in flight and a wrong-slot result taken as the reset falls, and reads 0
after it, then repeats the first-cycle read after a second core reset.

11.3 Project checks
-------------------

Short project scripts in ``tests/`` cover what the sign-off command does not
measure. ``make own-checks`` runs all six, and each fails on a missing tool,
file or figure as well as on its limit. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Measures
     - Limit
   * - Rate switch simulation (``tests/switch``), on RTL and on the final
       netlist
     - Every high and low phase of the channel clock at the mux output in the
       testbench's ``rate_switch`` run, and the sectors read back
     - No phase under 625 ps, at least two switches, no vector lost, no page
       aborted, at least one read sector checked
   * - Four-state reset simulation (``tests/xprop``, Icarus with the kit's
       cell models)
     - Every control output after power-on and after a core, channel and
       register reset alone, and each data output while its valid is high
     - No unknown value, and ``cmd_ready`` rising after power-on and after
       the core reset
   * - Scan shift simulation (``tests/scan``), on the placed and stitched
       design
     - A pseudo-random pattern shifted through each of the eight chains
       traced from the database
     - Every bit out after exactly the chain length, with the traced
       inversion, and none unknown
   * - Clock tree figures (``tests/clock``), at SS and FF, in both functional
       modes
     - Insertion and skew of ``clk_core``, ``clk_chan`` and ``clk_reg`` at
       the register clock pins
     - Section 8 (skew 80 ps, insertion 350 ps core and 380 ps channel)
   * - SLVT share (``tests/slvt``), on the final design
     - SLVT cells over all standard cells, without fill, decaps and taps,
       with the utilization printed beside it
     - At most 25%
   * - Ready/busy transition (``tests/ready_busy``), on the synthesized
       netlist in each of the three modes
     - Rise and fall transition at every ``phy_rb_n`` bit, minimum and
       maximum, and any driving cell on it
     - Exactly 60 ps, no driving cell

The rate switch simulation has no cell delays, like the sign-off gate
simulation. The fast clock's own phases are then 625 ps exactly, and any
shorter phase is a switching glitch. The pulse-width check of static timing
judges duty-cycle change along the tree. Beside these scripts, the flow
checks the starting utilization, keep-outs, macro pin sides and pairs, pins,
scan chains and routing layers on the placed design, in CI. The block is
flat, so its flat timing is the sign-off run's own, and no timing across a
hierarchy needs a script.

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

CI runs ``signoff run --only lock,design,bench,mutants,coverage`` on every
landing.
It also runs the flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, and ``signoff run --early`` on the placed design.
``make signoff`` rebuilds the block from a clean checkout to GDS and runs the
command and the project checks. The design is signed off when one such run
gives SIGNOFF PASS and those checks pass. Until then each miss stands in
``signoff/pending`` with its figure.

The measured figures of sections 7.1 and 8 come from runs r01 and r02,
recorded in ``runs/``, and those of section 11.1 from the model runs. Release
1.0 (commit ``308e832``) and its clean-checkout run r05 give the latest
figures, which the README tables against the targets. The pin,
macro and power figures of sections 6.2, 7.2 and 9 are derived, and are
replaced by measured ones as later runs are recorded. The design is not signed
off at this revision, and ``signoff/pending`` lists the open items. Release 1.1 (section 13)
is judged by ``signoff/downham_nfc_eco.toml``, and its run r07 gives its
figures.

12.1 RTL freeze
---------------

The RTL is frozen at commit ``45bcf86``, the RTL of run r03, after the whole
sign-off runs r02 and r03 and the faults they and the testbench found (review
rows V1 to V3). A later change of the RTL needs a reason from a report, a
review or a failing test. Run r03 gave the outline below at 54% starting
utilization.

===============  ==============================
Figure           Value
===============  ==============================
Die              191.16 x 97.20 um, 18,581 um2
Core             187.92 x 93.96 um, 17,657 um2
Macros           4,565 um2 (13 macros)
Placed cells     44,062, 6,456 um2 (run r03), 43,822 (run r05)
Utilization      54.0% at the start, 63.0% routed
===============  ==============================


13 Release 1.1 ECO
==================

13.1 Method
-----------

Release 1.1 adds the result tag check of section 2.7 as a functional ECO on
the routed database of release 1.0. The released ``rtl/``, ``tb/``,
``constraints/``, ``flow/`` and ``design.json`` stay as released, so that
``make signoff`` still rebuilds and judges release 1.0. The RTL and bench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-sources``
applies to copies in ``build/eco/``. The ECO starts from
``build/flow/final.odb`` as the release flow rebuilds it and runs the stages
below, each of which saves its result and reruns only when the checksum of its
inputs changes.

==============  ==============================  ===============================================
Target          Script                          Result
==============  ==============================  ===============================================
``eco-synth``   release synthesis settings      Patched RTL synthesized (``files.synth``)
``eco-patch``   ``eco/extract_patch.tcl``,      Fan-in cones of the registers in
                ``eco/remap.tcl``               ``eco/registers.tcl``, mapped again on their own
``eco-apply``   ``eco/apply.tcl``               Cones placed and routed on the release database
``eco-repair``  ``eco/repair.tcl``              Timing repair of each mode at SS and FF
``eco-finish``  ``flow/finish.tcl``             Fill, supplies, final database and GDS
``eco-views``   ``flow/views.tcl``              Hand-off views of release 1.1
==============  ==============================  ===============================================

No tool computes a functional patch, so the ECO takes it from synthesis. The
patched RTL is synthesized with the release's settings, and the fan-in cone of
each changed or new register's D input is traced back to register outputs,
macro outputs and input ports. Those leaves keep their names in the routed
database. A leaf register without an RTL name stands for the named register
with the same D input and clock. The cones, 482 cells of the whole block's
delay mapping, are mapped again on their own onto RVT cells against the core
period, which gives 378 cells.

The apply stage then makes these changes.

1. Each new register becomes a scan flop (``SDFHx1``) of its name in the
   synthesized netlist. Each cone cell is created, and each changed register
   takes its new D net. A port that nothing read before gets an input buffer.
2. A released net that the cones read at two or more pins gets one new buffer
   that drives those pins, so that the released paths through it gain one
   load.
3. Released cells left without a load are removed, repeatedly, until none is
   left. Cells that read nothing in release 1.0 stay.
4. Each new cell starts at the mean of the pins that it connects to and is
   legalized into the nearest free sites with every released cell locked.
5. Each new flop hangs on the nearest leaf buffer of the free-running
   ``clk_core`` tree, two new flops a leaf at most, takes the scan enable of
   the nearest scan flop of its domain and joins that flop's chain right
   after it.
6. Every net whose pins changed loses its wires, and only those nets are
   routed again, globally and then in detail.

The repair stage times each mode at SS and FF together on freshly extracted
parasitics. Released cells are marked as not to be touched, so the resizer
can size only the ECO's cells and add buffers, and the stage stops if a
released cell moved.

13.2 Plan
---------

The plan counts follow from the patch. The registers below change.

==============================  =======  ==========================================
Register                        Bits     Change
==============================  =======  ==========================================
``u_codec.res_tag``             10       New, tag bits [13:4] from the port
``u_codec.tag_mismatch_seen``   1        New, the mismatch flag
``u_codec.result_fail``         16       The mismatch ORed into the written fail bit
``u_bridge.core_response``      bit 31   The flag in a ``SLOT_HELD`` response
``u_regs.reg_rdata``            9:8      ``ID`` version 02h
==============================  =======  ==========================================

The plan's cell and net counts are these. The repair buffers are an
allowance, because their number follows from the routed timing.

============================================  =======
Item                                          Plan
============================================  =======
New scan flops                                11
Cone cells after the remap                    378
Input buffers on ``ldpc_res_tag[13:4]``       10
Buffers on released nets read at 2+ pins      22
Repair buffers, allowance                     29
Cells added                                   450
Released cells removed                        76
Nets routed again                             750
Released cells moved                          0
============================================  =======

The ECO's sign-off configuration, ``signoff/downham_nfc_eco.toml``, includes
the same locked limits and the settings that it shares with release 1.0. It
names the patched RTL and bench, takes the patched netlist of ``eco-synth`` as
``files.synth`` so that ``equiv`` and ``rtl`` prove the ECO layout against the
change, and keeps ports, pins, pin order, outline and placement frozen from
the release database. The 76 removed cells are listed as placement
exceptions. Its goals hold cells moved at 0 and cells added, cells removed and
nets rerouted at twice the plan. Only ``ldpc_res_tag[3:0]`` stays listed as an
unread input.


14 The 1 GHz grade
==================

14.1 Scope
----------

The 1 GHz grade (sign-off level ``downham_nfc_1ghz``) has the function of
release 1.1 and runs the core clock at 1.000 ns with 30 ps of setup
uncertainty. The PHY, register and scan clocks, the port budgets and every
other target are those of release 1.0. The grade takes the place of release
1.0 on the chip, so its outline, ports, pin shapes and pin order are the
released ones, and only its Liberty views and core clock differ for the chip.
The ``ID`` version stays 02h.

The grade's sources are the release 1.1 sources with a patch of their own,
``grade_1ghz/rtl.patch``, and its constraint and flow files in
``grade_1ghz/``. ``make grade-sources`` lays them out in ``build/1ghz/src``,
where the released flow scripts run unchanged.

14.2 Budgets
------------

The budgets below follow from the core period. The core-stream budget is
counted from the mean clock arrival at the port registers, as in section 6.1.

=====================================  ==========  ==========  ========================================
Path                                   850 MHz     1 GHz       Note
=====================================  ==========  ==========  ========================================
Core period less setup uncertainty     1,141 ps    970 ps
Core stream inside the block           551 ps      380 ps      after the 590 ps budget
SRAM read to its output register       901 ps      730 ps      after 240 ps derated access
SRAM address and data to the macro     1,086 ps    915 ps      after 55 ps derated setup
Crossing bound (``set_max_delay``)     1,176 ps    1,000 ps    the shorter period of the two clocks
Ready/busy and reset input bound       1,176 ps    1,000 ps    one core period
=====================================  ==========  ==========  ========================================

The 1.1 block was timed against the grade's constraints on its routed
database (run r08). Core-stream ports failed by up to 144 ps, and nothing
inside the block failed by more than 25 ps. The table lists the failing
classes at SS.

=====================================  =========  ============  =======================================
Class                                  Endpoints  Worst (ps)    Cause
=====================================  =========  ============  =======================================
Reset synchronizer to port outputs     5          -144.3        the port gates take the reset from
                                                                the synchronizer across the block
``cpl_ready`` to the completion        199        -112.1        the ready loads 96 register enables
register
``cmd_valid`` to intake                85         -101.2        the intake registers sit away from the
                                                                north edge
Read data registers to ``ldpc_rd_``    63         -88.7         the read data register sits beside the
                                                                FIFO column
``ldpc_rd_ready`` to the codec port    48         -62.8         five gate levels on the drain select
Settings flag to ``cmd_ready``         1          -41.9         a combinational ready
Result tag check                       7          -24.1         nine gate levels from the result index
``cpl_data`` register to the port      1          -2.5          register away from the north edge
=====================================  =========  ============  =======================================

14.3 RTL changes
----------------

The plan was reviewed before the patch was written (review rows G1 to G9),
and the changes below are the plan as the review left it. Each is at the
cause of a failing class of section 14.2.

1. Every core stream on the north edge passes ``nfc_stream_slice``, a
   two-entry queue with registered valid and ready. An entry loads the input
   word at every edge while it is free, so no valid or ready input reaches a
   data enable, and the entries are used in turn. The port's valid or ready
   input reaches only the two entry flags, the two pointers and the two
   registered handshake flags. Output data leave through a 2:1 choice on a
   copy of the read pointer, one copy for each 12 bits (row G2). The queue
   keeps one transfer per cycle when both sides are ready.
2. The command slice sits in front of the intake. Its ready also carries the
   intake's own conditions from registers, so that a header is taken only
   when the settings copy has landed, the codec flush is done and a slot is
   free (row G3). Header admission, framing and slot choice happen at the
   port edge, and the page beats behind a header pass the slice.
3. The completion slice replaces the completion register inside the
   completion unit, so a last page status taken in cycle 0 still gives
   ``cpl_valid`` in cycle 3. The slot release and the held flag follow the
   port handshake, one edge after it, and a ``SLOT_RELEASE`` write frees its
   slot through a port of its own, so neither waits for the other (row G6).
4. The program request and read data streams leave through slices, and the
   program data and decode result streams enter through them. The read
   sector counts as sent, and its buffer as free, when its last word enters
   the read slice. ``ldpc_flush_req`` comes from a register.
5. The result tag check compares the result tag with a registered copy of the
   waiting sector's slot and page. The copy is loaded through a registered
   next index, and a sector that becomes the waiting one in the cycle that it
   starts is copied from the drain queue directly (row G5).
6. Every handshake output of a core stream is its slice's flag gated with the
   core reset synchronizer output alone, so the ports close at the edge that
   section 12.1 of the interface specification gives (row G4). The
   synchronizer drives only these gates and eight registered copies, one for
   each core unit and crossing side, which reset the logic one edge later.
   Synthesis keeps the copies apart.

7. Each side of the two crossing FIFOs restarts after the chip reset (row
   G10). The channel clock is stopped under the chip reset, so at power-on
   the channel side keeps the state in which it came up while the core side
   runs, and the released handshake can open the core side against those
   frozen values. It then pops a result that was never written or reports
   room that does not exist. The core and channel reset synchronizers
   therefore give a restart output, set at once by the chip reset through
   two flops with an asynchronous clear and ended seven edges after the
   release has passed those flops. The restart holds its side in the arm
   state with request, acknowledge and pointer cleared and the port closed,
   and each side then runs a full unit reset handshake. ``scan_mode`` holds
   the restart off.
8. The descriptor registers of the channel sequencer follow the crossing
   head only while the crossing holds a word, and they clear at the channel
   reset (row G10). Release 1.1 loads the unwritten head at every idle
   cycle. That is harmless in the logic, but in gate simulation the unknown
   words pass through the recoded phase state into ``phy_ce_n``, ``phy_re``,
   ``phy_we`` and ``phy_dq_oe``. The head in the pop cycle is still the one
   that stays, so the phases are those of release 1.1.

A port thus closes at the released edge, its unit clears one edge later, and
a transfer is never taken by a unit in reset.

A reset of the handshake state itself was the other way to settle the
power-on state. It was not taken, because a domain reset alone must still
run the handshake that clears the other side, and a plain reset of the state
would skip it. The restart adds four flops with an asynchronous clear, two
in each of the core and channel synchronizers, beside the select
synchronizers of the channel mux (section 5). A bounded model of one
crossing and both synchronizers (``tests/xprop/run_unit_reset.sh``) starts
every register at any value, holds the channel clock under the chip reset
and releases the resets in any order the interface allows. To a depth of 55
clock edges it shows that an open side never sees a word that was not
written nor room that is not free, and that both sides open within 32
channel edges after both resets end. A cover run reaches both sides open
with a word in the FIFO. With the restart held off, the same model finds a
side open against the frozen channel values. The model drives the FIFO's core side from the
synchronizer output directly, without the registered unit copy of item 6,
which gives that side one edge more of reset. After a core reset
``ldpc_wr_ready`` and ``ldpc_res_ready`` first allow a transfer two edges later
than in release 1.1, one edge for the registered unit copy and one for the
registered ready of the slice (interface specification, section 12.1). Nothing
is lost by this, because the words and results taken before the codec flush is
complete are discarded, and the other core ports wait for the settings copy and
the flush.

The grade's RTL also mends two faults of releases 1.0 and 1.1, which keep
their released RTL:

* The channel sequencer takes a returned word only as the answer to a read
  strobe of an earlier channel cycle (interface specification, section 8.3).
  The released sequencer takes every word in the read and drain steps of a
  phase. A status phase can then take a word that answers no strobe as its
  status, and an early word ends the phase before the requested word has
  returned.
* A settings copy no longer restarts the shared guard and timeout tick
  counters. It only cuts a count that exceeds the new period, so that a
  busy wait that starts after the copy keeps the new value's bounds and one
  that is running ends within the bounds of the old and new values
  (interface specification, section 9.3). In the released RTL each copy
  restarts both counters, so copies more often than one tick period hold
  back every running guard and timeout. At the reset value of
  ``BUSY_TIMEOUT`` the timeout tick is about 1 ms.

14.4 Implementation and results
-------------------------------

The grade runs the released flow stages in its staged tree with four
scripts of its own. The floorplan sets every signal pin to its release 1.0
shape, because the pin placer orders pins by the netlist. After the
released stitching, each ``scan_out`` port is driven by an AND with
``scan_mode``, placed on the chain's last flop (row G10). The last flop is
often a data register without a reset, and the port would otherwise show
its power-on value in functional mode, where the interface gives it low.
The floorplan and scan shift checks trace the chains through that gate.
The floorplan check holds the grade's 56.4% starting utilization in the
release 1.0 outline. The ECO stage repeats detailed routing when a hold buffer takes a
pin's access point (DRT-1231). Moving the core reset synchronizer beside the
north-edge pins was tried and dropped, because its output then drives the
unit copies across the block (-10.6 ps against -1.2 ps at placement).

The release run r20 gave these figures, the same as run r19 on the same
sources.

=====================================  ==========================
Figure                                 Run r20
=====================================  ==========================
Setup at SS, functional / scan shift   +4.9 / +473.3 ps
Hold at FF, functional / scan shift    +8.1 / +4.5 ps
Core skew and insertion, SS            51.2 ps, 317.5 ps
Placed cells, SLVT share               48,215, 14.93%
Static IR drop, VDD                    1.34%
Workload power, TT                     87.1 mW (estimate)
=====================================  ==========================

At 1 GHz the reset value of ``T_WB`` (96) no longer covers tWB (100 ns,
100 core cycles), as section 2.2 requires, because the interface guarantees a
guard of only ``T_WB`` core cycles. The guard that the tick counters give
lasts 100 to 124 ns, which ends after tWB only by the result crossing latency.
Software must write 112 (0070h), which gives 116 to 144 ns. The reset value
stays 96, because the bench of release 1.1 reads it at power-up in every run
(review row G8), and this is an open item of the grade.

14.5 Grade checks
-----------------

``make grade-own-checks`` runs the project checks of section 11.3 on the
grade's final netlist and database, and the checks below, which the grade
adds. The four-state check runs on the final netlist as well as the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Check
     - Measures
     - Limit
   * - Stream slice (``tests/slice``), RTL
     - Random valid and ready on both sides of ``nfc_stream_slice``
     - Every word once and in order, one word a cycle with both sides ready
   * - Crossing restart model (``tests/xprop/run_unit_reset.sh``)
     - One crossing FIFO and both reset synchronizers from any start state,
       to a depth of 55 clock edges
     - No open side sees a word that was not written or room that is not
       free; both sides open within 32 channel edges after both resets end
   * - Core reset with waiting results (``tests/core_reset``), RTL
     - 32 core resets alone, each with a phase result in the result
       crossing, at both rates, and the traffic after them
     - No result or descriptor from before a reset used after it, every
       vector after the resets completed, no port check error
   * - Program order (``tests/program_order``), RTL
     - Two programs of one die in both program buffers, with the held
       program words released at 48 offsets of one core cycle
     - Every program completed with a clean status within its bound, each
       page holding its own data and read back through the block
   * - Channel clock mux proof (``tests/chan_mux``)
     - ``nfc_chan_clock_mux`` with both PHY clocks and the core clock at
       their periods and any phases, in steps of 62.5 ps, the rate request
       changed at any step once the enables show the last one done
     - Never both enables on, every high phase of ``clk_chan`` a whole high
       phase of one PHY clock, no low phase under 625 ps (proven), and a
       switch each way reached
   * - PHY words (``tests/phy_answer``), RTL
     - A status phase with a second word after the requested one, a status
       phase with a word before its read strobe (PHY latency 2 and 8), and a
       data-out phase with a word before its first read strobe
     - Status 80h from the requested word, chip enable low until that word
       has returned, the sector read without a CRC error
   * - Settings copies (``tests/settings_copy``), RTL
     - ``BUS_WAIT`` written again every 30 to 50 ns through a guard of
       ``T_WB`` = 400, and every 300 to 600 ns through a busy timeout of
       ``BUSY_TIMEOUT`` = 16,000, two seeds
     - Guard of 400 to 538 core cycles and timeout of 16,000 to 17,042 core
       cycles at the ports, which are the bounds of the interface
       specification, section 13, with 32 and 24 core cycles allowed for the
       path to the ports
   * - Rate switch, ``core_mid`` run (``tests/switch``)
     - Core resets inside switches 1 and 15
     - As the other rate switch runs
   * - Completion unit, ``reset_chan_unit`` run (``tests/cpl``), RTL
     - Records of one vector back to back before, during and after a
       channel reset, at the unit alone
     - 5 cycles of latency, a record gap of 1 cycle, cases in each window
   * - Completion unit, ``reset_chan`` under seeds 2 to 16 (``tests/cpl``),
       RTL
     - The channel reset test of the testbench through the whole block,
       with its resets at other points of the traffic
     - Each seed passes the testbench but for an empty back-to-back count,
       and the seeds together give back-to-back cases, with a record gap of
       1 cycle and a latency of 5 cycles at most

The core reset test counts pushes and pops inside the result and
descriptor crossings, so it has no netlist form. The unit run of the
completion check drives the completion unit alone, where the channel reset
is only the pattern of records that it gives, and no channel reset passes
through the block. The seeded runs pass channel resets through the block.
A seed whose resets abort no two pages of one vector together gives no
back-to-back case, which the testbench's own run fails on, so the seeded
runs count their cases together.
