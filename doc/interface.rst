=====================
Downham-NFC interface
=====================

1 Design
========

Downham-NFC is one NAND flash channel controller of an open-channel SSD
controller. A vector command names up to 64 physical pages and one operation
(read, program or erase) for all of them. The block holds up to 16 vectors at a
time, runs one operation per page on the page's die through the PHY's parallel
interface, exchanges sector data with the LDPC codec and returns one completion
per vector, in the order the vectors were taken. A vector with a failed page
keeps its slot, and with it the status bytes of its pages, until software
releases it through the register port.

The ports belong to the clock domains below. All clock sources are mutually
asynchronous.

=========  ==========================  ================  ================
Domain     Clock                       Frequency         Reset
=========  ==========================  ================  ================
core       ``clk_core``                850 MHz           ``rst_core_n``
channel    ``clk_phy_fast`` or         800 MHz or        ``rst_chan_n``
           ``clk_phy_slow``            333 MHz
register   ``clk_reg``                 100 MHz           ``rst_reg_n``
scan       ``clk_scan``                100 MHz
=========  ==========================  ================  ================

The channel clock is a glitch-free selection of the two PHY clocks. It runs
from ``clk_phy_fast`` at the full rate (1600 MT/s on the NAND bus) and from
``clk_phy_slow`` at the compatibility rate (667 MT/s). A phase on the bus is
timed against the PHY clock in use.

The parameter ``NUM_DIES`` (8 to 16, built at 16) sets the number of dies on
the channel. The die field is 4 bits wide at any value, and a page whose die
is ``NUM_DIES`` or above is invalid.


2 Ports
=======

The ports are listed below. A clock entry of ``async`` means that the input is
synchronized inside the block.

=====================  ===  ==========  ======  =============================================
Port                   Dir  Width       Clock   Function
=====================  ===  ==========  ======  =============================================
``clk_core``           in   1                   Core clock
``clk_phy_fast``       in   1                   PHY clock for the full rate
``clk_phy_slow``       in   1                   PHY clock for the compatibility rate
``clk_reg``            in   1                   Register clock
``clk_scan``           in   1                   Scan shift clock
``rst_core_n``         in   1           async   Core domain reset, active low
``rst_chan_n``         in   1           async   Channel domain reset, active low
``rst_reg_n``          in   1           async   Register domain reset, active low
``scan_mode``          in   1           static  Selects ``clk_scan`` at the clock muxes and bypasses the reset synchronizers
``scan_en``            in   1           scan    Shift enable, also the test enable of the clock gates
``scan_in``            in   8           scan    Chain inputs, connected at scan insertion
``scan_out``           out  8           scan    Chain outputs, low in the RTL
``cmd_valid``          in   1           core    Command beat valid
``cmd_ready``          out  1           core    Command beat ready
``cmd_data``           in   128         core    Command beat (section 4)
``cpl_valid``          out  1           core    Completion valid
``cpl_ready``          in   1           core    Completion ready
``cpl_data``           out  96          core    Completion record (section 5)
``ldpc_wr_req_valid``  out  1           core    Program data request valid
``ldpc_wr_req_ready``  in   1           core    Program data request ready
``ldpc_wr_req_tag``    out  14          core    Tag of the sector requested
``ldpc_wr_valid``      in   1           core    Program word valid
``ldpc_wr_ready``      out  1           core    Program word ready
``ldpc_wr_data``       in   64          core    Program word, encoded data
``ldpc_wr_tag``        in   14          core    Tag of the sector that the word belongs to
``ldpc_rd_valid``      out  1           core    Read word valid
``ldpc_rd_ready``      in   1           core    Read word ready
``ldpc_rd_data``       out  64          core    Read word, descrambled bus data
``ldpc_rd_tag``        out  14          core    Tag of the sector
``ldpc_rd_last``       out  1           core    Last (128th) word of the sector
``ldpc_rd_crc_err``    out  1           core    Bus CRC mismatch on the sector, held for all its words
``ldpc_res_valid``     in   1           core    Decode result valid
``ldpc_res_ready``     out  1           core    Decode result ready
``ldpc_res_fail``      in   1           core    Sector uncorrectable
``ldpc_res_tag``       in   14          core    Tag of the decoded sector, bits [13:4] checked (section 7.4)
``ldpc_flush_req``     out  1           core    Asks the codec to drop its state for this channel
``ldpc_flush_ack``     in   1           core    The codec has dropped it
``phy_dq_out``         out  16          chan    Command, address or data word
``phy_dq_oe``          out  1           chan    Drive the data bus
``phy_cle``            out  1           chan    Command latch cycle
``phy_ale``            out  1           chan    Address latch cycle
``phy_we``             out  1           chan    Write strobe, ``phy_dq_out`` is transferred in this cycle
``phy_re``             out  1           chan    Read strobe, one word is requested in this cycle
``phy_ce_n``           out  NUM_DIES    chan    Chip enables, active low
``phy_wp_n``           out  1           chan    Write protect, active low
``phy_rate``           out  1           chan    High while the channel clock runs from ``clk_phy_slow``
``phy_dq_in``          in   16          chan    Read word
``phy_dq_in_valid``    in   1           chan    ``phy_dq_in`` holds one requested word
``phy_rb_n``           in   NUM_DIES    async   Ready/busy per die, low while busy
``reg_req``            in   1           reg     Access request
``reg_we``             in   1           reg     High for a write
``reg_addr``           in   8           reg     Byte address, bits [1:0] ignored
``reg_wdata``          in   32          reg     Write data
``reg_ack``            out  1           reg     Access acknowledge
``reg_rdata``          out  32          reg     Read data, valid while ``reg_ack`` is high
=====================  ===  ==========  ======  =============================================


3 Streams on the core clock
===========================

The command, completion and codec streams follow one set of valid/ready rules.

* A transfer takes place at a rising edge of ``clk_core`` at which valid and
  ready are both high.
* Once valid is high, the sender keeps it high and the data unchanged until
  the transfer.
* A sender must not wait for ready before raising valid. Ready may rise and
  fall without a transfer.

The block breaks the second rule in one case only. A core reset closes its
ports and withdraws whatever it was offering (section 12). The codec may
withdraw its offers while ``ldpc_flush_req`` is high (section 7.5).


4 Command stream
================

A vector is one header beat followed by one page beat for every two pages.
The header has the fields below. Bits not listed are ignored.

=========  =================================================
Bits       Field
=========  =================================================
[1:0]      Opcode (0 read, 1 program, 2 erase, 3 reserved)
[7:2]      Page count minus one (1 to 64 pages)
[31:16]    Command tag, returned in the completion
=========  =================================================

Page beat k carries the entries of pages 2k and 2k+1, as below. A vector of n
pages has ceil(n/2) page beats.

=========  =================================================
Bits       Content
=========  =================================================
[63:0]     Entry of page 2k
[127:64]   Entry of page 2k+1, ignored when 2k+1 is n or more
=========  =================================================

A page entry has this layout.

=========  =================================================
Bits       Field
=========  =================================================
[17:0]     Row address (block and page) for the address cycles
[21:18]    Die
[63:22]    Ignored
=========  =================================================

The block takes a header only when one of its 16 vector slots is free, and
gives the vector the lowest free slot. Before a header ``cmd_ready`` can
therefore stay low for as long as all slots are in use. The stream has no other
framing. The beats after a header are that vector's page beats. A slot stays in
use from its header until the vector's completion is taken, or, if the vector
had a failed page, until the slot is released through ``SLOT_RELEASE``.

A vector with the reserved opcode is taken in full, and all of its pages
complete as invalid. A page whose die is ``NUM_DIES`` or above completes as
invalid, and the other pages of its vector run as usual.


5 Completion stream
===================

Each vector gets one completion record with the fields below.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[63:0]     Fail bitmap, bit p set when page p failed, 0 above the last page
[79:64]    Command tag from the header
[83:80]    Slot
[90:84]    Number of failed pages (0 to 64)
[92:91]    Opcode from the header
[93]       A read sector of the vector had a bus CRC mismatch
[94]       A page of the vector timed out
[95]       A page of the vector was aborted by a channel reset
=========  ==========================================================

Completions leave in the order in which their headers were taken, failed
vectors included. A vector completes once all its pages have their status. For
a read this includes the decode result of each sector that left, and a read
completion cannot precede its data. When the completion
of a vector without failed pages is taken, its slot is freed. When the
completion of a vector with a failed page is taken, its bit in ``SLOT_HELD`` is
set and the slot stays in use until it is released.


6 Page status byte
==================

Each page gets one status byte, written into the status memory when the page
completes. The bits have these meanings.

=====  ===============================================================
Bit    Meaning
=====  ===============================================================
0      Page failed
1      The status read after a program or erase showed fail (NAND status bit 0)
2      Busy timeout
3      Aborted by a channel reset
4      Bus CRC mismatch on at least one sector (read)
5      Uncorrectable decode or result tag mismatch on at least one sector (read)
6      Invalid die or opcode
7      Done, set in each byte written
=====  ===============================================================

The byte of each outcome is given in section 11. A status byte is read through
``STATUS_SELECT`` and ``STATUS_BYTE``, and it stays as written until the same
page of a later vector in its slot completes.


7 Codec streams
===============

7.1 Tag
-------

Each codec stream names its sector by a 14-bit tag laid out as below.

=========  ==========================
Bits       Field
=========  ==========================
[13:10]    Slot
[9:4]      Page index within the vector
[3:0]      Sector within the page
=========  ==========================

A sector is 1024 bytes, carried as 128 words of 64 bits. Word i holds bytes
8i to 8i+7 of the sector, with byte 8i in bits [7:0]. Program and read words
use the same layout.

7.2 Program data
----------------

The block asks for one sector at a time. It offers a request on
``ldpc_wr_req_valid`` with the sector's tag, and once the request has been
taken the codec sends the sector's 128 words on ``ldpc_wr_``, each carrying the
same tag on ``ldpc_wr_tag``. The following rules apply.

* The codec sends the words of a request only after it has taken the request,
  and it sends all 128 words of every request it has taken, also when a
  channel reset has aborted the page in the meantime. It may take the next
  request before it has finished.
* A word is stored when its tag equals the tag of the open request and fewer
  than 128 words have been stored for it. Any other word is taken and
  discarded, and ``ldpc_wr_ready`` is high whenever the core domain is out of
  reset.
* The next request is offered only after the open one has had its 128 words.
* The sectors of one page are requested in order, from sector 0. Requests for
  pages on different dies can interleave at sector boundaries.

7.3 Read data
-------------

Each read sector leaves as 128 words on ``ldpc_rd_``, with ``ldpc_rd_last`` on
the 128th. ``ldpc_rd_tag`` and ``ldpc_rd_crc_err`` keep one value over the
whole sector. The data is the bus data after descrambling and before any
correction, and it is passed on even when its CRC did not match. The following
rules apply.

* A sector is offered only when all 128 words are inside the block and its bus
  phase has ended. Only a core reset can cut a sector short.
* Sectors of one page leave in sector order. Sectors of different pages can
  interleave at sector boundaries only.
* At most 16 sectors can be waiting for their decode result. While 16 are
  waiting, no further sector is offered.

7.4 Decode results
------------------

The codec returns one result per sector, in the order in which the sectors
left, and each result follows the last word of its sector. ``ldpc_res_fail``
marks an uncorrectable sector, and ``ldpc_res_tag`` carries the sector's tag.
``ldpc_res_ready`` is high whenever the core domain is out of reset.

The block matches each result to the oldest sector that is waiting for one. A
sector waits from three core cycles before its first word is offered on
``ldpc_rd_`` until its result is taken, also while ``ldpc_rd_ready`` holds the
words back. The slot and page fields of the result's tag (bits [13:4]) are
compared with those of the waiting sector. On a mismatch the sector counts as
uncorrectable, whatever ``ldpc_res_fail`` says, and ``SLOT_HELD`` [31] is set
(section 9.2). The failure is charged to the waiting sector's slot, page and
die, never to the page that the tag names, and it reaches the status byte, the
fail bitmap and the counts as a decode failure does (section 11). Bits [3:0]
are not compared, so a result matched to another sector of the same page
leaves that page's status as it was. A result that arrives while no sector is
waiting is taken and ignored, and it is not compared.

If the codec drops the result of one sector, each later result is matched one
sector early. A sector then passes the check only when the sector that left
after it belongs to the same page, which is never the case for the last sector
of a page. The page of the dropped result and every later read page therefore
fail, and ``SLOT_HELD`` [31] is set. The last sector to leave before the
channel goes idle gets no result at all, so its vector never completes and
every later completion waits behind it. Only a core reset ends this state, and
it also clears ``SLOT_HELD`` [31], so software should read ``SLOT_HELD``
before it resets the core.

Release 1.0 (``ID`` version 01h) matched results by order alone and did not
read ``ldpc_res_tag``. A dropped or reordered result then charged each later
outcome to the wrong page without any indication, and ``SLOT_HELD`` [31]
read 0.

7.5 Codec flush
---------------

After each core reset, the power-on reset included, the block and the codec
run a four-phase handshake before any sector data moves. It ensures that no
word, request or result from before the reset is used after it.

1. ``ldpc_flush_req`` is low while the core domain is in reset. After the
   reset the block raises it as soon as it samples ``ldpc_flush_ack`` low.
2. The codec drops all requests, words and results that it holds for this
   channel, including any it is offering, and then raises ``ldpc_flush_ack``.
3. The block lowers ``ldpc_flush_req`` within two core cycles of the
   acknowledge rising, and the flush is complete.
4. The codec lowers ``ldpc_flush_ack`` after it has seen the request low.

The request waits for a low acknowledge so that a reset within a handshake is
not answered by the acknowledge of the earlier one. A core reset during the
handshake starts it again at step 1. From the end of the reset until the flush
is complete, ``ldpc_wr_ready`` and ``ldpc_res_ready`` are high and the words
and results taken are discarded, while ``ldpc_wr_req_valid``, ``ldpc_rd_valid``
and ``cmd_ready`` stay low.


8 PHY interface
===============

8.1 Bus cycles
--------------

The channel runs one bus phase at a time. While a phase runs, the chip enable
of its die is low and the other chip enables are high. Between two phases
all chip enables are high for at least one channel cycle. Each channel cycle is
one of the types below.

==========  =====  =====  ====  ====  =====  =====================================
Cycle       cle    ale    we    re    dq_oe  ``phy_dq_out``
==========  =====  =====  ====  ====  =====  =====================================
Command     1      0      1     0     1      Command in [7:0], 0 in [15:8]
Address     0      1      1     0     1      Address byte in [7:0], 0 in [15:8]
Data in     0      0      1     0     1      Data or CRC word
Read        0      0      0     1     0      Not used
Idle        0      0      0     0     0      Not used
==========  =====  =====  ====  ====  =====  =====================================

Outside phases, and in idle cycles within them, the outputs are as in the
idle row.

8.2 Phases
----------

The phases and their cycles are these, in bus order. Sector s is one of the 1
to 16 sectors of a page.

================  ===========================================================
Phase             Cycles
================  ===========================================================
Read command      Command 00h, 5 address, command 30h
Program command   Command 80h, 5 address
Erase command     Command 60h, 3 address, command D0h
Program confirm   Command 10h
Data in (s)       Command 85h, 2 address, BUS_WAIT idle, 514 data in
Data out (s)      Command 05h, 2 address, command E0h, BUS_WAIT idle, 514 read
Status            Command 70h, BUS_WAIT idle, 1 read
================  ===========================================================

Idle cycles may fall between the command and address cycles of a phase, and at
least ``BUS_WAIT`` idle cycles come before the first data in or read cycle. A
phase begins with one idle cycle in which its chip enable is already low. The
514 data in or read cycles of a sector follow one another without a gap.

The address bytes are sent low byte first. The 5-cycle address is column bits
[7:0], column bits [15:8], row bits [7:0], row bits [15:8] and row bits [17:16]
(with bits [7:2] of that byte 0). The 3-cycle address of an erase is the three
row bytes. The 2-cycle address of a data phase is the column alone. The column
of sector s is 1028 times s, and it is 0 in the read and program command
phases. The row address is the page entry's.

8.3 Data, scrambler and CRC
---------------------------

A data in phase sends 512 data words and then 2 CRC words. Data word j carries
sector bytes 2j in [7:0] and 2j+1 in [15:8], XORed with scrambler mask j. The
CRC words carry the CRC bits [15:0] and then bits [31:16], unscrambled. The CRC
is the CRC-32 of IEEE 802.3 (reflected polynomial 04C11DB7h, initial value and
final XOR FFFFFFFFh, as in zlib) over the 1024 scrambled data bytes in bus
order.

A data out phase requests 514 words with its read cycles. The PHY returns them
in order, each in a cycle with ``phy_dq_in_valid`` high, at any latency, and
the phase ends after the last one has returned. The block computes the CRC over
the 1024 data bytes as received, compares it with the last two words, and
descrambles the data words. The PHY must return all requested words and no
others. Each word returned answers the oldest unanswered read cycle of an
earlier channel cycle, and a word for which no such read cycle is left is
ignored. The PHY is reset with the channel: when ``rst_chan_n`` is asserted it
drops every word still due from earlier read cycles and returns none of them
afterwards.

The scrambler mask sequence of a sector starts from the seed, and each next
mask is the state of a 16-bit LFSR after 16 single steps from the one before. A
single step shifts the state left by one and puts the XOR of state bits 15, 13,
12 and 10 into bit 0, which is the polynomial x^16 + x^14 + x^13 + x^11 + 1.
The seed is row bits [15:0] XOR {sector[3:0], 12'h5A5}, and a seed of 0 is
replaced by 0001h. Data in and data out use the same sequence. The first four
masks for three seeds are listed below as a check.

=========  ======  ====  ====  ====  ====
Row        Sector  M0    M1    M2    M3
=========  ======  ====  ====  ====  ====
00000h     0       05A5  8AAE  A0B5  316E
005A5h     0       0001  002D  0451  BDAD
12345h     3       16E0  2665  4072  4C60
=========  ======  ====  ====  ====  ====

A status phase requests one word, and the status byte is bits [7:0] of the
word returned. Only bit 0 (fail) is used.

8.4 Operations and ready/busy
-----------------------------

Each page operation is a fixed sequence of phases.

=========  ==================================================================
Operation  Phases
=========  ==================================================================
Read       Read command, busy, data out for each sector in order
Program    Program command, data in for each sector in order, program confirm, busy, status
Erase      Erase command, busy, status
=========  ==================================================================

Each die runs its operations one at a time, in order (section 10). Phases of
different dies interleave on the bus.

``phy_rb_n`` is asynchronous and is synchronized on the core clock.
Ready/busy must stay low for at least two core cycles to be seen. An operation
starts on a die only while its ready/busy input shows ready. After a
phase that ends with 30h, 10h or D0h, the block ignores ready/busy until it has
seen it low since the phase was issued, or until the guard has passed, counted
from the time the end of the phase is known in the core. It then waits for
ready before the next phase of that die. The die may keep ready/busy high for
up to tWB after those commands. The first operation on each die after a core
reset, and the next operation on a die after an aborted page, likewise waits
until ready/busy has been seen low or the guard has passed, counted from the
start of that operation, before it waits for ready. If ready is not seen
before the busy timeout, counted from the same point or, for an operation
waiting to start, from the start of that wait, the page fails with a timeout
and the die moves on to its next operation. A page that times out before its
first phase sends nothing on the bus. The guard and the timeout are set by
``T_WB`` and ``BUSY_TIMEOUT`` and last as given in section 13.

``phy_wp_n`` is the inverse of the core's copy of the write protect bit
(``CONTROL`` [8]), which reaches it a few channel cycles after each settings
copy (section 9.3). It is low while the channel domain is in reset. From
power-on, and from a core reset until the settings copy that follows it lands,
write protect is held on and ``phy_wp_n`` is low. No phase issues in that
window, because the core opens only after the copy. The block issues programs
and erases whatever the state of ``phy_wp_n``, and the die's status decides
the outcome.

8.5 Rate switch
---------------

Each die has a rate bit in ``DIE_RATE``. The phases of a die run with the
channel clock taken from the PHY clock that its bit selects, and ``phy_rate``
shows that clock. Phases are grouped by rate. The block switches when a die of
the other rate has a phase ready and either no die of the current rate has
one, or 32 phases have been issued in a row at the current rate while a die of
the other rate had a phase ready. At the PHY a switch proceeds as follows.

1. The last phase at the old rate ends. Its chip enable rises after its last
   cycle and, for a read, after its last word has returned.
2. No phase runs until the switch is complete. The chip enables stay high and
   the strobes and ``phy_dq_oe`` stay low.
3. The channel clock stops low after a full high phase of the old clock. It
   restarts with a full high phase of the new clock. No high or low phase of
   the channel clock is shorter than 625 ps in a simulation without cell
   delays.
4. ``phy_rate`` takes its new value within two rising edges of the new clock,
   before any phase at the new rate.

The PHY must have no word outstanding when a switch begins, which step 1
ensures. The outputs hold their idle values while the clock is stopped.


9 Register port
===============

9.1 Protocol
------------

The master raises ``reg_req`` together with ``reg_we``, ``reg_addr`` and
``reg_wdata``, and keeps all four steady until the cycle in which ``reg_ack``
is high. ``reg_ack`` is high for one cycle per access, and for a read
``reg_rdata`` holds the data in that cycle. The block starts no access at the
edge that ends an acknowledge cycle. The master can therefore keep ``reg_req``
high and present the next access from the following cycle.

Registers in the register block (``ID``, ``CONTROL`` to ``BUS_WAIT`` and
``STATUS_SELECT``) are answered at once. ``STATUS_BYTE``, ``SLOT_RELEASE``,
``SLOT_HELD`` and the die counters are core values, and each access to them
runs a handshake with the core domain. Such an access waits while the core is
in reset. A ``SLOT_RELEASE`` write is acknowledged after the core has freed the
slot.

Each access is acknowledged. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored, and ``SLOT_RELEASE`` reads 0. Bits
not listed read 0.

9.2 Register map
----------------

The registers are listed below. Values are for ``NUM_DIES`` = 16, and d is a
die number from 0 to 15.

==========  ===================  ======  ============  =================================================
Address     Name                 Access  Reset         Fields
==========  ===================  ======  ============  =================================================
00h         ``ID``               RO      4E46_0210h    [31:16] 4E46h, [15:8] version 02h, [7:0] ``NUM_DIES``
04h         ``CONTROL``          RW      0000_0003h    [3:0] sectors per page minus one, [8] write protect (1 drives ``phy_wp_n`` low)
08h         ``DIE_RATE``         RW      0000_0000h    [15:0] bit d set runs die d at the compatibility rate
0Ch         ``T_WB``             RW      0000_0060h    [15:0] ready/busy guard after 30h, 10h and D0h, in core cycles (minimum), which must be at least the dies' tWB
10h         ``BUSY_TIMEOUT``     RW      00FF_FFFFh    [23:0] busy timeout, in core cycles (minimum), which must exceed 1.25 x ``T_WB`` + 6
14h         ``BUS_WAIT``         RW      0000_0080h    [7:0] idle channel cycles before data in, data out and status read
18h         ``STATUS_SELECT``    RW      0000_0000h    [3:0] slot, [9:4] page
1Ch         ``STATUS_BYTE``      RO      core          [7:0] status byte of the selected page
20h         ``SLOT_RELEASE``     WO                    [3:0] slot to release
24h         ``SLOT_HELD``        RO      core          [15:0] bit s set while slot s is held by a failed vector, [31] result tag mismatch seen
80h + 4d    ``DIE_COUNT_A``      RO      core          [15:0] pages completed on die d, [31:16] pages failed on die d
C0h + 4d    ``DIE_COUNT_B``      RO      core          [15:0] read pages with a bus CRC mismatch on die d, [31:16] busy timeouts on die d
==========  ===================  ======  ============  =================================================

A reset entry of "core" means a value held in the core domain. ``SLOT_HELD``
and the die counters read 0 after a core reset, and ``STATUS_BYTE`` reads the
status memory, whose content after power-on is undefined until a page has been
written.

The ``ID`` version is 02h for release 1.1. Release 1.0 read version 01h, with
a reset value of 4E46_0110h.

``SLOT_HELD`` [31] is 0 after power-on and after every core reset. It is set at
the core clock edge after the transfer of a decode result whose tag does not
match its sector (section 7.4), and it stays set until the next core reset,
which is the only way to clear it (section 12.1). A read leaves it as it is.
Only bits [15:0] name slots, so software that takes slot numbers from this
register must mask bit 31. Bit 31 has this meaning only where the ``ID``
version is 02h, and in release 1.0 it reads 0.

The die counters are 16 bits wide and saturate. A count covers each page status
recorded for die d, invalid pages included. The counters of dies ``NUM_DIES``
and above read 0, and ``DIE_RATE`` bits above ``NUM_DIES`` - 1 have no effect
and read back as written.
The two halves of one counter register are read in different core cycles, and a
read taken during traffic can show them one update apart.

A ``SLOT_RELEASE`` write for a slot that is not held is ignored.

9.3 Settings
------------

The five settings registers (``CONTROL`` to ``BUS_WAIT``) are used in the core
domain, which keeps its own copy of all five. A write to any of them is
acknowledged at once, and the register block then copies all five into the
core, which loads them in one cycle. Core accesses requested after a settings
write are performed after that copy has landed. A read of ``SLOT_HELD`` after
a write therefore confirms that the core uses the new values.

After its own reset the core asks the register block for a copy, and stays
closed (``cmd_ready`` low) until the copy has landed. A register reset returns
the registers to their reset values but copies nothing, and the core keeps
running with the values written before. The next settings write or core reset
then copies the register values of that time, reset values included.
Software should therefore rewrite all five settings after a register reset.

A new value takes effect as listed below.

===================  ==============================================================
Setting              Takes effect for
===================  ==============================================================
Sectors per page     Pages whose operation starts after the copy. A running page keeps its count
``DIE_RATE``         Phases issued after the copy
``T_WB``             Busy waits that start after the copy
``BUSY_TIMEOUT``     Busy waits and operations that start after the copy
``BUS_WAIT``         Phases issued after the copy
Write protect        ``phy_wp_n``, a few channel cycles after the copy
===================  ==============================================================

The guards and timeouts of all dies run on shared ticks (section 13), so a
copy changes the tick under every guard and timeout that is running. Such a
guard or timeout ends between the lower bound of the smaller value, old or new,
and the upper bound of the larger. The rule for ``BUSY_TIMEOUT`` in section 9.2
must hold for each pair of old and new values that a running guard and its
timeout can see.


10 Ordering
===========

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two vectors with pages on one die
     - The die runs the pages in the order their vectors were taken, and
       within a vector in page order. A read that follows a program of the
       same row therefore reads the programmed data. The die itself decides
       the outcome of a second program to one row.
   * - Pages on different dies
     - The order is free. Phases of different dies interleave, and a full die
       queue holds back only its own die.
   * - Phases of dies at different rates
     - Phases of the current rate go first. A die of the other rate waits
       until no die of the current rate has a phase ready, or until 32 phases
       have been issued at the current rate while it waited (section 8.5).
   * - Intake write and dispatcher read on one scatter bank pair
     - The read goes first and the intake write waits one cycle, with
       ``cmd_ready`` low in that cycle. The dispatcher reads only entries of
       vectors that have been taken in full.
   * - Completion of one vector and pages of a later vector
     - Completions leave in the order the headers were taken. A later vector
       whose pages finish first waits behind the older one.
   * - Header and a slot being freed
     - A slot freed by a completion transfer can be given to a header at the
       second core clock edge after the transfer. A slot released by a
       ``SLOT_RELEASE`` write is free before that write is acknowledged.
   * - Register write and the core copy
     - The register reads back the new value at once. The core uses the old
       values until the copy lands and then all five new values together. A
       write during a copy is followed by a further copy, and the core ends
       with the last values written.
   * - Status byte read of a held slot and its release
     - Register accesses are performed one at a time, in order. A read
       acknowledged before the ``SLOT_RELEASE`` write returns the held byte.
       After the release, the slot can be reused and a read can return a byte
       of the new vector.
   * - Status byte read and a page completing
     - The order is free. A read returns either the byte before or after a
       write made in the same core cycle.
   * - ``SLOT_HELD`` read and a result tag mismatch
     - The order is free. A read answered in the core cycle in which a
       mismatching result is taken returns bit 31 from before or after it.
   * - Program word and the open request
     - Words with the open request's tag fill the sector in arrival order.
       Words with another tag, and words beyond the 128th, are discarded.
   * - Decode result and a core reset
     - Results offered during the reset wait, and results taken before the
       flush ends are discarded. The vectors they belonged to are lost with
       the reset.
   * - Decode result and a channel reset
     - Results are taken and counted as usual. A channel reset aborts a read
       only while its command phase is out, before any of its sectors has
       left, so no result belongs to an aborted page.
   * - Rate switch and a phase in progress
     - The switch waits until all issued phases have ended and no phase is
       queued for the channel (section 8.5).


11 Errors
=========

Each error has the outcome below. A failed page sets its bit in the fail
bitmap of the completion and is counted in the failed page count and in the
failed page counter of its die.

.. list-table::
   :header-rows: 1
   :widths: 22 28 12 12 26

   * - Error
     - Detected by
     - Status byte
     - Page
     - Completion flag and counter
   * - None
     -
     - 80h
     - Passes
     -
   * - Program fail
     - Status read after 10h shows bit 0 set
     - 83h
     - Fails
     -
   * - Erase fail
     - Status read after D0h shows bit 0 set
     - 83h
     - Fails
     -
   * - Bus CRC mismatch
     - CRC check of a data out phase
     - 90h
     - Passes
     - [93], ``DIE_COUNT_B`` [15:0]
   * - Decode failure
     - ``ldpc_res_fail``, or a result tag mismatch (section 7.4), on any
       sector of the page
     - A1h, or B1h with a CRC mismatch
     - Fails
     - [93] and ``DIE_COUNT_B`` [15:0] with a CRC mismatch
   * - Busy timeout
     - ``BUSY_TIMEOUT`` core cycles without ready
     - 85h
     - Fails
     - [94], ``DIE_COUNT_B`` [31:16]
   * - Invalid die or opcode
     - Die of ``NUM_DIES`` or above, or opcode 3
     - C1h
     - Fails
     -
   * - Abort
     - Channel reset with a phase of the page lost (section 12.2)
     - 89h
     - Fails
     - [95]

A read page with a CRC mismatch on some sectors and a decode failure on others
gets B1h. A result tag mismatch gives the same status byte as a decode failure,
and only ``SLOT_HELD`` [31] shows that a mismatch has occurred, for the channel
as a whole and not for a page. A core reset drops the vectors it finds without
a completion (section 12).


12 Resets
=========

12.1 Reset timing
-----------------

Each reset input is synchronized by two flip-flops on its own domain's clock,
for assertion and for release alike. A reset must be held low for at least 3
cycles of its domain clock while that clock runs. The domain's ports close
after the second rising edge that follows the fall of the reset input (the
third, if the first synchronizer stage resolves late), and the domain's logic
clears at the next edge. A transfer can therefore still complete at the first
two edges after the input falls, and its content is then lost with the reset.
No transfer completes after the ports have closed. The register port can
transfer again from the third edge after the reset input rises. In the core
domain the synchronizer output rises after the second edge, the registered
reset copy of each unit after the third and the ready flags of
``ldpc_wr_ready`` and ``ldpc_res_ready`` after the fourth, so these two ports
first allow a transfer at the fifth edge after ``rst_core_n`` rises. The other
core ports also wait for the settings copy and the codec flush. An access
offered in the first cycle after a reset ends is served once its port is
open.

The effect of each reset alone at the ports is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 32 32 20

   * - Ports
     - Core reset alone
     - Channel reset alone
     - Register reset alone
   * - ``cmd_ready``
     - Low. After the reset it stays low until the settings copy has landed
       and the codec flush is complete. A vector partly taken is dropped, and
       the first beat taken afterwards is a header.
     - No change
     - No change
   * - ``cpl_valid``, ``cpl_data``
     - Low, and an offered completion is withdrawn. No vector taken before the
       reset gets a completion.
     - Pages that the reset interrupted complete as in section 12.2.
     - No change
   * - ``ldpc_wr_req_valid``
     - Low, and an offered request is withdrawn.
     - An offered request stays offered until it is taken. The words of a
       request for an aborted page are taken and their data is dropped.
     - No change
   * - ``ldpc_wr_ready``
     - Low during the reset, then high during the flush with the words
       discarded.
     - Stays high.
     - No change
   * - ``ldpc_rd_``
     - Valid low. A sector being sent is cut short, and the codec drops it
       in the flush.
     - Sectors already in the core leave in full. A data out phase cut on
       the bus is run again, and its sector leaves once complete.
     - No change
   * - ``ldpc_res_ready``
     - Low during the reset, then high with results discarded until the flush
       is complete.
     - Stays high.
     - No change
   * - ``ldpc_flush_req``
     - Low during the reset, then the handshake of section 7.5.
     - No change
     - No change
   * - ``phy_ce_n``, ``phy_cle``, ``phy_ale``, ``phy_we``, ``phy_re``,
       ``phy_dq_oe``
     - The phase on the bus is cut short within 5 core cycles and 4 channel
       cycles after the reset input falls. The bus then stays idle until the
       core issues again.
     - Chip enables high and the other outputs idle from the closing
       edge until the core issues again after the reset.
     - No change
   * - ``phy_wp_n``
     - Low from the closing edge until the settings copy after the reset
       lands (section 8.4).
     - Low during the reset, then the core's copy again (section 8.4).
     - No change
   * - ``phy_rate``
     - No change. A switch that a core reset catches runs to its end, and
       the channel stays at the rate it was switching to.
     - No change
     - No change
   * - ``phy_dq_in``, ``phy_dq_in_valid``
     - Words still outstanding after the phase is cut are ignored.
     - Ignored during the reset. The PHY drops words outstanding at the
       reset (section 8.3).
     - No change
   * - ``phy_rb_n``
     - Watched again from the end of the reset. The first operation on each
       die waits for the guard and then for ready (section 8.4).
     - Watched by the core throughout.
     - No change
   * - ``reg_ack``, ``reg_rdata``
     - Register block values are served as usual. Core values wait until the
       core is out of reset. An access that meets the reset returns a value
       from before or after it.
     - No change
     - ``reg_ack`` low, registers back to reset values. An access in progress
       is not acknowledged, and a request still high after the reset is served
       as a new access. The core keeps its settings.
   * - ``SLOT_HELD`` [31] in ``reg_rdata``
     - Cleared, also when a mismatching result was taken as the ports closed.
       A read that meets the reset returns the value from before or after it,
       and a read started after the reset ends returns 0 until a later result
       mismatches.
     - No change
     - No change

A core reset loses all vectors held in the block. Pages of those vectors may
already have been programmed or erased, and the block gives no status for
them. The phase cut short on the bus leaves a die with a partial command or
partial data, which its next command replaces.

12.2 Channel reset and running pages
------------------------------------

A channel reset alone touches only the dies that had a phase issued to the
channel whose end had not yet been reported to the core. Their pages complete
as follows once the core has seen the reset, and the other pages continue
as if no reset had occurred.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Phase in flight at the reset
     - Outcome
   * - Read command
     - Page aborted (89h). No sector of the page has left yet.
   * - Data out
     - The phase is run again, and the page completes as usual. The die still
       holds the page, and sectors that left earlier keep their place in the
       decode result order.
   * - Program command or data in
     - Page aborted (89h). Program data held for the page, or still arriving
       for it, is dropped.
   * - Program confirm, or erase command (which carries D0h)
     - If ready/busy was seen low at any time since the phase was issued, or
       is seen low before the guard (section 13) has passed after the core
       has seen the reset, the die is polled with a status read once ready and
       the page completes with that status (80h or 83h). Otherwise the page is
       aborted (89h).
   * - Status
     - The status read is issued again once the die is ready, and the page
       completes with its result.

A die whose confirm had been reported to the core before the reset runs its
status read as usual, and so does a die that was waiting to start or between
phases. The next operation on a die after an abort waits until ready/busy has
been seen low or the guard has passed (section 8.4). A page that was written
is thus never reported as unwritten. Aborted pages are not retried by the block.

12.3 All three resets
---------------------

When all three resets are low together, the channel clock mux is also reset
and the channel clock stops. Each domain then resets as above, the channel
comes back at the full rate, and the registers return to their reset values.
Because the channel domain can only see its reset while its clock runs,
``rst_chan_n`` must stay low for at least 20 ns (16 cycles of ``clk_phy_fast``)
after the first of the other two resets rises. The channel outputs are
undefined until then.

At power-on, all three resets are held low together for at least 30 ns with
every source clock running, ``rst_core_n`` and ``rst_reg_n`` are then released
in either order, and ``rst_chan_n`` follows under the rule above.


13 Latency and throughput
=========================

The figures that verification needs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Figure
   * - Command intake
     - One beat per core cycle while ``cmd_valid`` is high and a slot is free,
       except one cycle of ``cmd_ready`` low for each cycle in which the
       dispatcher reads the bank pair that the waiting page beat is written
       to. With all earlier vectors dispatched, a vector of n pages is taken
       in 1 + ceil(n/2) consecutive cycles.
   * - Program words
     - One word per core cycle.
   * - Read words
     - One word per core cycle within a sector while ``ldpc_rd_ready`` is high.
   * - Completion
     - ``cpl_valid`` is high within 5 core cycles after the last page status of
       the vector enters the completion unit, when the vector is the oldest
       and ``cpl_ready`` is high.
   * - Bus data phase
     - One 16-bit word per channel cycle for 514 consecutive cycles (bus fill
       100%).
   * - Register block access
     - ``reg_ack`` in the cycle after the first cycle of the access.
   * - Core value access
     - ``reg_ack`` within 16 register cycles while the core is out of reset,
       and within 32 if a settings copy is ahead of it.
   * - Ready/busy guard
     - At least ``T_WB`` and at most 1.25 x ``T_WB`` + 6 core cycles. The guard
       runs on a tick of floor(``T_WB`` / 4) + 1 cycles and ends on the fifth
       tick.
   * - Busy timeout
     - At least ``BUSY_TIMEOUT`` and at most 1.0625 x ``BUSY_TIMEOUT`` + 18 core
       cycles. The timeout runs on a tick of floor(``BUSY_TIMEOUT`` / 16) + 1
       cycles and ends on the seventeenth tick.
