=========================
Downham-NFC design review
=========================

1 Review
========

The plan was reviewed against the requirements and the locked limits before
design work began. Each finding was shown with a concrete failing case, worked
through the plan step by step, and the plan was then fixed. Findings R1 to R16
cover ordinary operation, limits, errors, mode changes and the budgets. A
second review of the reset and rate switch handling gave cases C1 to C5, whose
fixes are part of the design as built and revise the fixes of R10 and R14. The
Murphi models of the specification, section 11.1, then gave failing cases M1
to M7 against the ordering rules as first written. Their fixes are also part
of the design as built, in the form given below. Rows V1 to V3 are faults that the bench and the project's checks found
in the RTL, each of which changed the design. Row A1 is a change to the
clock architecture after the first layouts, made because a measured figure
missed its limit.

The result tag check of release 1.1 (decode results compared with their
sector's slot and page, the mismatch flag in ``SLOT_HELD`` bit 31 and ``ID``
version 02h) was reviewed against the requirements, the plan and the change
before its patch was written. Each case was worked through the RTL of release
1.0 and, where it depends on placement, through the routed database of release
1.0. The change moves no port, pin or clock, because the ``ldpc_res_tag`` pins
are already placed on the north edge with no load, and it adds no crossing
when the flag reaches the register port as row E12 gives. Rows E1 to E18 give
what the patch, the ECO script and the ECO's sign-off configuration must
carry. The bench runs named under "Covered by" passed on the patched RTL and
on the ECO netlist in run r07, and the sign-off items and project checks
named there passed in the same run, except E18, which no test covers. The ECO
took the fixes as written but for two details. A new flop joins the chain
after the nearest scan flop of the core domain, which need not share its
leaf, and the scan-shift repair covers those links (10 hold buffers in r07).
Each new flop hangs on the ungated leaf nearest to it, two new flops a leaf
at most, rather than on leaves 59 to 61 alone.

The review of the 1 GHz grade (specification, section 14) took the
requirements, the grade's locked limits and its plan before the grade's patch
was written. Each case was worked through the release 1.1 RTL with the new
``nfc_stream_slice`` and the testbench, and each timing case through the
routed database of release 1.1 under the grade's constraints, the database of
run r08, at SS for setup and at FF for hold. The path figures of rows G1 to G9
come from OpenSTA on that database, and the slice's loads from a generic
synthesis of its RTL. Figures for paths that do not exist yet are estimates
from those cell delays. Rows G2 to G6 and G8 change the plan, and G1, G7 and G9
change figures of the specification and the interface specification. The fixes were
made as written, except G2 (``ldpc_wr_`` and ``ldpc_res_`` keep slices whose
output side is always ready), G7 (the completion slice replaces the
completion register, so the latency stays 3 cycles) and G8 (the reset value
stays 96). The bench runs, sign-off items and path maps named under "Covered
by" passed on the grade in runs r13 and r14, and so did the project checks named
there, except the completion unit check's reset_chan run and the rate
switch simulation's core run, which fail as its record states.


2 Findings
==========

Each finding is listed below with its severity, failing case, fix and the test
or run that covers it. A bench run is named by its ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 33 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Intake pushed pages onto die queues, so 16 read vectors of 64 pages
       with 4 pages per die filled all 256 entries after four vectors, and
       ``cmd_ready`` stayed low with 12 slots free. A vector with 32 pages on
       one die blocked every other die.
     - Intake only fills the scatter list. A dispatcher moves pages into the
       die queues in per-die submission order, and a full queue holds back
       only its own die.
     - ``+test=full_slots``, ``+test=workload``
   * - R2
     - high
     - The last sector of a read waited with ``ldpc_rd_ready`` low, the
       completion was taken, the slot was reused and the remaining words left
       with the new vector's tag. A failed vector's status bytes were
       overwritten before they were read.
     - A read vector completes only after all its decode results. A vector
       with a failed page holds its slot until ``SLOT_RELEASE``.
     - ``+test=backpressure``, ``+test=order``
   * - R3
     - medium
     - A push for die 4 and a head read for die 0 met on single-port queue
       bank 0, and round-robin needed all 16 heads at once.
     - Each die's head is held in flops. A push that meets a head refill
       waits one cycle.
     - Pipeline model, ``+test=collisions``
   * - R4
     - medium
     - After 30h a die can keep ready/busy high for up to tWB (100 ns), and
       data out started during tR. Status reads after 10h and D0h went out
       early in the same way.
     - Ready/busy is ignored after those commands until seen low or until
       ``T_WB`` core cycles have passed.
     - Die model of every bench run, with the full tWB in
       ``+test=collisions`` and ``+test=reset_core``
   * - R5
     - medium
     - At a raw bit error rate of 1e-4, 56% of 8,224-bit sectors fail a CRC
       taken before LDPC correction.
     - The CRC result travels with the sector into the status byte. A read
       page fails on a decode failure, a timeout or an abort.
     - ``+test=errors``
   * - R6
     - high
     - A core reset alone zeroed the core pointer of the descriptor crossing
       while the channel pointer stayed at 6, and the channel replayed old
       descriptors, an erase among them. A channel reset let the core pop
       stale results.
     - Each crossing is reset as a unit through a request and acknowledge,
       with both sides closed until it completes. Data buffers pass between
       the domains with descriptors and results.
     - ``+test=reset_core``, ``+test=reset_chan``, ``+test=reset_all``
   * - R7
     - high
     - A core reset during sector 5 of a 16-sector program, with the codec not
       reset, made the codec's remaining 1,348 words the data of the next
       page.
     - Program words carry the request's tag, and unmatched words are
       discarded. The codec flush of C2 completes the fix.
     - ``+test=reset_core`` (reset during a program fill)
   * - R8
     - medium
     - Die 2 had taken 10h and was programming when ``rst_chan_n`` pulsed, and
       its page completed as aborted although it was written.
     - A die whose confirm was reported, or whose ready/busy was seen low
       since the confirm was issued or within the guard after the reset, is
       polled with a status read and completes with that status. A read whose
       command phase was lost completes as aborted, and a lost data out phase
       is run again.
     - ``+test=reset_chan`` (resets during tPROG and an erase)
   * - R9
     - high
     - ``scan_shift`` held ``scan_en`` at 1, OpenSTA passed no edge through the
       clock gates, and the gated registers' shift paths got no hold repair.
     - ``scan_shift`` holds only ``scan_mode``. The flow repairs from SDC files
       with both scan inputs free.
     - First full sign-off run in ``scan_shift``
   * - R10
     - medium
     - A register reset alone returned die 5's rate bit to full rate while its
       operations were queued, and its next data in ran at 1600 MT/s. A core
       reset changed the mux request while the channel was mid-phase.
     - Datapath settings are held in the core, and a register reset copies
       nothing. The mux request changes only under the idle handshake, and
       during a core reset it follows the mux. Revised with C1.
     - ``+test=reset_reg``, ``+test=reset_core`` (long reset with die 5 at
       compatibility rate)
   * - R11
     - high
     - The core split (150 ps trunk and 200 ps tree) used the whole 350 ps
       cap before the port buffer and the AO22 scan mux (about 100 ps at SS).
       The channel clock had about 200 ps of corner cells ahead of its tree.
     - The caps are split with the corner cells included, clock cells are LVT
       or SLVT, and the buffer clock pins face the corner.
     - Clock tree script on run r02, SS and FF
   * - R12
     - medium
     - Below a listed trunk the tree builder left gated branches unbalanced,
       84 ps of skew on this kit with 72 gates against the 80 ps cap.
     - Each gated net is listed, gated branches are balanced after the tree,
       and skew is measured at the first tree run.
     - Clock tree script on run r02
   * - R13
     - medium
     - With an input delay and no maximum delay on ``phy_rb_n``, the crossing
       check would take it as synchronous, and RTL sampling it straight into
       state would pass.
     - ``phy_rb_n`` has ``set_max_delay`` and no input delay, and is listed as a
       synchronizer crossing.
     - Sign-off crossings check, ready/busy edges at random times in every
       bench run
   * - R14
     - medium
     - ``rst_core_n`` fell 0.4 ns after an edge with ``cmd_valid`` and
       ``cmd_ready`` high. The source counted the beat at the next edge, and
       intake cleared on that edge and lost it.
     - Port handshake signals are gated with the reset synchronizer output.
       Revised with C5.
     - ``+test=reset_core``, ``+test=reset_chan``, ``+test=reset_reg``,
       ``+test=reset_all``, resets between clock edges
   * - R15
     - medium
     - ``cells = 100000`` lets a 150,000-cell netlist pass the size check.
     - No change to the limit. The 50,000 placed cells were an estimate, not
       a bar. Run r01 counted 37,701 placed cells at 16 dies, the top of the
       accepted range, so ``NUM_DIES`` stays 16 and the specification gives
       the counted size. The outline joins the limits as a die-area goal at
       RTL freeze.
     - Run r01
   * - R16
     - medium
     - With cell delays, the full-rate low phase at the mux output is 625 ps
       less the gates' fall and rise difference (about 611 ps).
     - The switch simulation runs without cell delays, like the sign-off gate
       simulation, and the pulse-width check of static timing judges duty
       cycle.
     - Rate switch simulation on RTL and final netlist, sign-off pulse-width
       items
   * - C1
     - high
     - A core reset alone cleared the settings copied into the core while the
       register block still read them back, and the datapath ran on reset
       values.
     - After its reset the core has all settings copied again and keeps
       ``cmd_ready`` low until they land. A register reset alone sends
       nothing.
     - ``+test=reset_core`` (long reset with non-default settings)
   * - C2
     - high
     - After a core reset the codec, not reset, kept sending words for slot 0,
       page 0, sector 0, and a new vector that reused the slot and tag
       programmed them.
     - Codec flush handshake after each core reset. Words and results are
       discarded until it completes, and ``cmd_ready`` stays low until then.
     - ``+test=reset_core`` (codec still sending old words),
       ``+test=reset_all`` (resets inside the flush handshake)
   * - C3
     - high
     - The descriptor pointer and the sequencer idle signal reached the core
       through separate synchronizers one cycle apart, and the rate switch
       could start while the last bus phase was running.
     - An outstanding-phase counter gates the switch, and the sequencer
       pushes a result only after the last cycle of its phase.
     - Messages model, ``+test=rate_switch``, rate switch simulation
   * - C4
     - high
     - A channel reset cut a read sector short on ``ldpc_rd_``, and the codec
       lost sector alignment.
     - A sector is offered only when all 128 words are in the block and its
       phase has ended. A channel reset leaves the buffers held by the core
       untouched, and a lost data out phase is run again.
     - ``+test=reset_chan`` (read sector streaming with ``ldpc_rd_ready``
       throttled)
   * - C5
     - high
     - Asynchronous reset assertion changed handshake signals at a running
       neighbor's clock edge.
     - Assertion is synchronized as well as release. Ports close on a clock
       edge, and the logic clears one edge later.
     - ``+test=reset_all`` and the other reset runs, four-state reset
       simulation
   * - M1
     - high
     - Die 1 at compatibility rate had a command phase on the channel when
       ``rst_core_n`` fell. The reset returned the rate request to full rate
       at once, the mux turned the slow branch off before the channel took the
       crossing unit reset, and the rest of the phase ran at 800 MHz (messages
       resets run, 6,787 states).
     - The rate request resets to the branch that the synchronized enables
       show, and the scheduler issues nothing after a core reset until the
       enables match the request.
     - ``+test=reset_core`` (reset during a compatibility-rate phase),
       ``+test=rate_switch`` (resets inside switches), with the bus monitor's
       rate checks
   * - M2
     - high
     - A read timed out with its die still busy, and the next page on that
       die sent its command at once (messages faults run). A channel reset
       lost the result of a 30h, the read was aborted, and the next read on
       that die went out within tWB while ready/busy still read high
       (messages resets run).
     - Every operation starts with a wait for ready, and a timeout there fails
       the page with 85h and sends nothing. The first operation on a die after
       a core reset, and the next one after an aborted page, first waits
       until ready/busy has been seen low or the guard has passed, counted
       from the start of that operation.
     - ``+test=errors`` (the stuck die's next page, and a program that times
       out with a read of its row queued while the die comes ready later),
       ``+test=reset_core`` (resets right after an erase confirm and a few
       cycles after a program confirm, each followed by new work on that
       die), ``+test=reset_chan`` (channel resets around the 30h of a read
       with a second read queued on that die). The die model fails any
       command to a busy die.
   * - M3
     - high
     - A channel reset cleared the result crossing with a full-rate phase of
       die 0 in flight, the outstanding-phase counter stayed at 1, and the
       next switch to the compatibility rate waited for zero forever (messages
       resets run, liveness).
     - The counter clears when the unit reset of the crossings completes,
       from either side.
     - ``+test=reset_chan`` (four resets in data out phases of mixed-rate
       traffic), ``+test=rate_switch`` (channel resets inside switches)
   * - M4
     - high
     - A channel reset aborted a program whose sector was still filling. The
       failed vector's slot was released and reused, and the program buffer
       still named that slot and page, so the next program of the same slot
       and page would have written the old data (messages resets run).
     - When a channel reset aborts a program page, its full buffers return to
       free at once. A buffer still filling for it discards its words and
       returns to free after the 128th.
     - ``+test=reset_chan`` (program fills with slow codec data cut by a
       channel reset, each followed by a new program checked against the die
       model)
   * - M5
     - high
     - As in M4, with the open request dropped at the abort. The new vector's
       page 0 opened a request with the same tag, the codec's remaining words
       for the old request matched it, and the die was programmed with the old
       data and reported passed (messages resets run).
     - A cancelled request stays open and discards its words until all 128
       have arrived, and no new request opens before then. The codec must send
       every word of a request it has taken.
     - ``+test=reset_chan`` (a program aborted during a data-in phase while
       the codec holds back the rest of the next sector, the slot released
       and taken by a new program of the same page and row before the held
       words arrive, then the row read back)
   * - M6
     - high
     - A channel reset aborted a two-sector read with sector 0 waiting in a
       read buffer and sector 1 on the bus. The vector completed before sector
       0 had left on ``ldpc_rd_``, and its decode result would have landed in
       the die's accumulator for the next page (messages sectors run).
     - A read is aborted only while its command phase is out. A lost data out
       phase is issued again, so the page completes after all its sectors and
       decode results.
     - ``+test=reset_chan`` (resets while a read sector streams with
       ``ldpc_rd_ready`` throttled and decode failures on later sectors, and
       four resets in data out phases)
   * - M7
     - medium
     - Dies 0, 4, 8 and 12 share queue bank 0. A push to die 8 met the head
       refill read of die 0 and, in the next cycle, that of die 4, so it
       waited two cycles, and with four dies on the bank it could wait four
       (pipeline queues run).
     - A queue write that meets a refill read waits one cycle, and the bank
       starts no refill in that cycle. A push offered while the write waits
       is refused, and the dispatcher leaves the page pending and scans
       again.
     - Pipeline queues run, ``+test=collisions`` (eight dies on queue banks 0
       and 1, and die 8 pushed at eight offsets while dies 0 and 4 take
       their next heads, with its page order and status checked). A push
       stall shows at the ports only as a few cycles on the start of die 8.
   * - V1
     - high
     - A core reset held for many cycles left the channel side of the
       descriptor crossing open, because the unit reset handshake only began
       when the reset was released. The channel ran descriptors the core had
       dropped, and a second core reset inside the handshake replayed stale
       words (``+test=reset_core``, ``+test=reset_all``).
     - The handshake starts in the first cycle the reset is seen and runs to
       its end during the reset, once per reset. A repeated reset joins the
       running handshake.
     - ``+test=reset_core``, ``+test=reset_all``
   * - V2
     - high
     - A core reset shortly after a rate request change reloaded the request
       from the synchronized enables, so the request moved during a switch,
       both branch enables were on together and the channel clock showed a
       109 ps phase (scratch probe on ``+test=rate_switch``).
     - The request register sits in the channel clock mux on the core clock
       and is cleared only by the chip reset. A core reset stops new loads,
       the switch in progress finishes, and the scheduler waits for the
       acknowledge before it issues again.
     - Switch simulation (``make switch-sim``) on the RTL and the final
       netlist, with core resets in switches 1 and 30 and channel resets in
       switches 1, 2 and 6, each asserted between clock edges while the
       channel clock is stopped. The resets do not land in the wait for the
       last phase or in the ``phy_rate`` update, which the ports do not show.
   * - V3
     - medium
     - The core copy of write protect had no reset, so ``phy_wp_n`` was
       unknown from power-on until the first settings copy (four-state reset
       simulation).
     - Write protect is forced on until the first copy after power-on or a
       core reset lands, and leaves the core from a flop ahead of its channel
       synchronizer.
     - ``make xprop-sim``
   * - A1
     - medium
     - In scan shift ``clk_scan`` is one clock domain, but it enters the core,
       channel and register trees at their muxes, and the three trees differ
       in depth. At SS the channel registers were clocked 115 ps and the
       register-port registers 145 ps ahead of the core registers, a spread
       of 169 ps against the 80 ps skew limit of every domain (run r03).
     - Delay cells (SLVT ``BUFx2``, the family of the tree buffers, so that
       the legs track the trees over the corners) stand on the ``clk_scan``
       legs into the channel and register muxes, beside the muxes at the
       clock corner. The flow sizes each leg from the measured arrivals after
       the tree is built, one cell at a time while the spread of that leg
       and the core tree narrows. The functional clocks do not pass the
       cells.
     - ``make clock-tree`` (scan shift at SS and FF, 80 ps limit), and the
       flow log of the tree stage (``6_scan_balance.log``). Run r05: 7 cells
       on the channel leg and 9 on the register leg, 16 in the final
       database, and 28.9 ps of skew at SS and 35.4 ps at FF after routing,
       with the functional insertion unchanged. The legs are sized from
       arrivals at SS, so they track the trees only roughly at FF, where they
       land early. The check measures ``clk_scan`` at every register, not
       the leg arrivals alone. On the database of r03 it failed with
       168.7 ps at SS.
   * - E1
     - high
     - The tag is compared at the port. Results for one-sector pages 3 and 4
       are taken at consecutive edges. ``ldpc_res_valid`` and
       ``ldpc_res_fail`` are registered at the port, so the result of page 3
       is taken in the cycle after its transfer, while ``result_next`` still
       points at the sector of page 3 and ``ldpc_res_tag`` already carries the
       tag of page 4. Page 3 fails with A1h. The path from the port would also
       hold about nine cells (hold and input buffers, XOR, the 10-bit
       reduction, the take, the OR with the fail bit and the write enable),
       where the 550.7 ps left of the core-stream budget hold about five
       levels (specification, section 6.1).
     - Tag bits 13:4 are registered at the port beside ``res_fail`` (ten
       flops without reset) and compared in the cycle of ``res_take`` with
       bits 16:7 of ``result_entry[result_next]``. That path runs from flops
       to ``result_fail`` through select buffers for 160 mux inputs, a 16:1
       AO tree, XOR, the reduction, the take, the OR and the write enable. At
       the cell delays of the worst path of r05 (25 to 70 ps at SS) it is an
       estimated 0.5 to 0.7 ns against the 1.14 ns left after uncertainty.
       The queue flops lie within x 48 to 76 um and y 79 to 95 um, beside the
       tag pins at x 72.7 to 74.0 um, so no further stage is needed.
     - ``+test=order`` (results of one vector returned back to back, then the
       flag read as 0), ``+test=errors`` (a wrong page inside a back-to-back
       burst, with only that page failing), ECO sign-off run, slack items
       (setup at SS)
   * - E2
     - high
     - The compare is given a stage of its own to shorten the path. The last
       sector of page 7 gets a result with a wrong slot. At the take,
       ``result_next`` advances and ``result_fail`` gets ``ldpc_res_fail``
       (0). In the next cycle the page stage loads that fail bit, while the
       registered mismatch reaches it one edge later, and page 7 completes
       with 80h. An expected tag prefetched from ``result_entry[result_next]``
       fails in another way, because it compares the second of two
       back-to-back results with the sector of the first.
     - The mismatch is ORed into ``result_fail`` at the edge where
       ``result_next`` advances, with no stage between. A prefetched expected
       tag, if one is used, is loaded from the entry that ``result_next``
       points at after that edge.
     - ``+test=errors`` (wrong slot and wrong page, each on the last sector of
       a page, status byte checked), ``+test=order``
   * - E3
     - medium
     - The mismatch or the flag is qualified with ``res_valid`` instead of
       ``res_take``. During the codec flush after a core reset the bench's
       codec sends a few stale results, and ``+test=order`` sends a stray
       result with a random tag while idle. No sector waits, and the compare
       reads ``result_entry[0]``, which holds an old entry, or an unknown one
       after power-on because the entries have no reset. The flag is set, or
       unknown.
     - The mismatch and the flag set are both gated with ``res_take``, so a
       result with no sector waiting changes nothing.
     - ``+test=reset_core`` and ``+test=order``, each ending with the flag
       read as 0
   * - E4
     - medium
     - The mismatch is applied only where the last sector of a page produces
       its status. A two-sector page gets a wrong page on the result of
       sector 0 and a matching one on sector 1, both with ``ldpc_res_fail``
       low. The per-die accumulator never sees the mismatch, and the page
       completes with 80h instead of A1h.
     - The mismatch enters the entry's fail bit at the take (E2), so it passes
       the per-die accumulator like ``ldpc_res_fail``. It is charged to the
       waiting sector's own slot, page and die, never to the page that the
       tag names.
     - ``+test=errors`` (wrong tag on sector 0 of a two-sector page, with the
       status byte, bitmap, count and ``DIE_COUNT_A`` checked)
   * - E5
     - medium
     - A mutant that compares tag bits 13:0 passes the planned cases, which
       change only the slot or the page. A result tagged for sector 1 of
       page 2 and matched to sector 0 of page 2 would then fail that page and
       set the flag, although the change leaves the page as it was. The flag
       is sticky, so this shows only before the first real mismatch of a run,
       and a flag that follows the last result alone shows only if it is read
       after later matching results.
     - ``+test=errors`` starts with results whose tags differ from their
       sectors' in bits 3:0 only (bit 0 and bit 3 once each), checks that
       those pages pass and that the flag reads 0, and then runs the wrong
       slot and wrong page cases. The flag is read again after further
       matching results.
     - ``+test=errors``, ECO sign-off run, mutants
   * - E6
     - medium
     - With the mismatch cases inside ``+test=errors``, that run ends with the
       flag at 1, while every existing run must end with it read as 0.
     - ``+test=errors`` closes its mismatch cases with a core reset and reads
       the flag as 0 after it. Between the first mismatch and that reset,
       every ``SLOT_HELD`` read of the run expects bit 31 at 1.
     - ``+test=errors``
   * - E7
     - medium
     - The flag-clearing case sets the flag in ``+test=reset_core`` before a
       reset during which ``SLOT_HELD`` reads are in flight, and the run
       requires them to read 0. A read served just before the reset leaves
       8000_0000h in ``u_bridge.core_response``, which has no reset, and the
       register side can capture it after the reset has ended, as the
       interface specification allows for an access that meets a reset. The
       in-flight check then fails on a correct design.
     - The bench masks bit 31 in the in-flight check, accepts either value
       from a read that meets the reset, and requires 0 from a read started
       in the first register cycle after the reset ends. The flag takes the
       synchronous core reset of ``result_next``, so a mismatching result
       taken at the edge where the ports close leaves it at 0 after the
       reset. The interface specification states both outcomes.
     - ``+test=reset_core`` (a mismatch, then a core reset with a mismatching
       result offered as it falls, and a read in the first cycle after it
       ends)
   * - E8
     - medium
     - The flag is kept where another reset reaches it, in the register block
       (cleared by a register reset alone) or with the crossing state that a
       channel reset alone clears through the unit reset. No planned case
       sets the flag before either reset, so both faults pass.
     - The flag is held in the core and cleared by the core reset alone. In
       ``+test=errors``, after the first mismatch, a channel reset alone and
       then a register reset alone are each followed by a ``SLOT_HELD`` read
       that expects bit 31 at 1.
     - ``+test=errors``
   * - E9
     - high
     - The flag is written with an asynchronous clear
       (``posedge clk or negedge reset_n``). It maps to ``ASYNC_DFFHx1``, and
       no ASAP7 scan flop has an asynchronous reset, so it cannot join a
       chain, and the core reset synchronizer output becomes an asynchronous
       clear that the reset crossing entry does not cover. A new flop mapped
       to ``DFFHQNx1``, or an ``SDFHx1`` whose SE is not on ``scan_en``,
       leaves its chain or breaks it.
     - The eleven new flops (ten tag bits and the flag) are ``SDFHx1`` with a
       synchronous reset where they have one, SE on ``scan_en``, and the
       function taken from QN through an inverter as in the released netlist.
       Each is stitched into a ``clk_core`` chain, chosen by its flops'
       clock, between two flops on its own leaf. The worst full-rate hold of
       r05 at SS is a scan-in path (32.8 ps), and a link across leaves adds
       their skew. The chain lengths in the integration notes change.
     - Scan shift check on the ECO netlist, ECO sign-off run, crossings,
       equiv and slack items (hold in ``scan_shift``)
   * - E10
     - medium
     - The flag's load, ``u_bridge.core_response[31]``, stands at (7.0, 58.1)
       um. The nearest clock nets there with room for a sink are gated die
       clocks of the completion unit
       (``clknet_3_0__leaf_u_completion.g_die[5].die_clock``, 9 sinks, within
       1 um), because 148 of the 158 leaf nets of the ungated tree already
       drive 30 sinks, the tree's clustering size. On such a net the flag is
       clocked only while die 5's counters update, and a mismatch is lost.
       The leaf of ``u_codec.res_fail`` (``clknet_leaf_60_clk_core_tree_regs``)
       also drives 30 sinks, and all ten tag flops on it would add a third to
       its load and delay its 30 released flops.
     - New flops hang only on leaf nets of the ungated ``clk_core`` tree. The
       tag flops are spread over the leaves of ``res_fail`` and the result
       queue (leaves 59, 60 and 61) at a few flops each, and the flag is
       placed by the compare on one of them. The tag flops are port
       registers, so their clock arrival must stay within the clocks check's
       window around the mean at SS and FF.
     - ECO sign-off run, clocks, slack and gatesim items (``+test=errors`` on
       the ECO netlist), clock tree check on the ECO netlist
   * - E11
     - medium
     - In release 1.0 the ``ldpc_res_tag`` pins have no load, so they have no
       input buffer and no hold buffer, while ``ldpc_res_fail`` reaches its
       flop through ``hold4081`` (HB4xp67) and ``input60`` (HB3xp67). Ten tag
       ports wired straight to new flop D pins fail the electrical check's
       buffer at each port, and their pin-to-flop paths at FF, under the
       40 ps minimum input delay, lack the hold repair that ``ldpc_res_fail``
       needed.
     - Each of the ten tag ports that are read gets an input buffer by its
       pin, and the ECO's hold repair at FF covers the ten paths in every
       mode.
     - ECO sign-off run, electrical and slack items (hold at FF)
   * - E12
     - medium
     - The flag is carried to the register block on a wire of its own, or is
       kept there. That is a core-to-register crossing with no listed scheme,
       so the crossings check fails, and a flag kept in the register block is
       cleared by a register reset alone (E8).
     - The flag enters the bridge's immediate response as bit 31 of a
       ``SLOT_HELD`` access and rides ``u_bridge.core_response[31]``, which
       is a listed qualified crossing. In 1.0 that register is cleared on
       every immediate response (``$_SDFFCE_PP0P_``), so the ECO adds gates
       ahead of its D and no flop. Bits 15:0 load at the same edge, so one
       read gives both.
     - ECO sign-off run, crossings and equiv, ``+test=errors``
   * - E13
     - low
     - The ECO configuration keeps the ``unread_input`` entry of 1.0 with
       ``names = ["ldpc_res_tag"]``, which covers every bit. An ECO netlist
       that leaves some of bits 13:4 unconnected then passes the structure
       check, and the entry's reason (results matched by order) is no longer
       true.
     - The entry names ``ldpc_res_tag[0]`` to ``ldpc_res_tag[3]`` only, with
       the reason that bits 3:0 give the sector within the page, which is not
       compared. The crossing entries stay as they are (E12).
     - ECO sign-off run, structure item
   * - E14
     - low
     - ``check_reset_values`` at power-up of every bench run,
       ``check_unlisted`` and the read after a register reset in
       ``+test=reset_reg`` expect version 01h, and the reference model has
       ``ID_VALUE`` 4E46_0100h. On the patched RTL all twelve runs fail at
       power-up.
     - The bench patch expects 02h in those three reads. The register map of
       the interface specification gives the ``ID`` reset as 4E46_0210h and
       01h as release 1.0, and the reference model follows.
     - Every bench run at power-up, ``+test=reset_reg``
   * - E15
     - low
     - Software for 1.0 reads ``SLOT_HELD`` as a slot mask, since bits 31:16
       read 0 there. After a mismatch and the release of the failed slot it
       reads 8000_0000h. A loop that releases the lowest set bit writes
       slot 15 (bits 3:0 of 31) to ``SLOT_RELEASE``, which is ignored while
       slot 15 is not held, and never ends. On 1.0, bit 31 reads 0, the same
       as no mismatch.
     - The register map lists bit 31 with its reset, set and clear rules, and
       states that only bits 15:0 name slots and that bit 31 has a meaning
       only where the ``ID`` version is 02h. The ordering table gets a row for
       a ``SLOT_HELD`` read and a mismatch in the same core cycle, which
       returns the flag from before or after.
     - ``+test=errors`` (``SLOT_HELD`` read as a whole word after the release
       of the failed slot)
   * - E16
     - low
     - The error table of the interface specification gives a decode failure
       as ``ldpc_res_fail`` alone, and its section 7.4 and section 2.7 of the
       specification say that the tag is not checked. A page failed by a
       mismatch gets A1h (B1h with a CRC mismatch), the byte of a decode
       failure, and counts in the fail bitmap, the failed page count and
       ``DIE_COUNT_A`` [31:16] of the waiting sector's die. A bench or driver
       written from the 1.0 text expects 80h and no count.
     - Those sections state the 1.1 rule and the 1.0 behaviour, add the
       mismatch to the decode failure row, and say that A1h does not tell a
       mismatch from a decode failure. Only ``SLOT_HELD`` bit 31 shows a
       mismatch, and for the whole channel.
     - ``+test=errors``
   * - E17
     - low
     - ``result_tail`` advances at the edge after ``sector_start``, three core
       cycles before the sector's first word is offered (the buffer wrapper's
       output register and the output queue), and the sector then counts as
       waiting for as long as ``ldpc_rd_ready`` stays low. The bench's codec
       counts it only from its first word taken. A stray result in that window
       is matched to the new sector, which in 1.1 fails its page and sets the
       flag, while the interface specification has a result with no sector
       waiting ignored.
     - No RTL change, because the codec sends each result after the last word
       of its sector. Section 7.4 of the interface specification states that
       a sector waits for its result from three core cycles before its first
       word is offered.
     - ``+test=order`` (the stray result sent with no sector started)
   * - E18
     - low
     - The codec drops the result of one sector. Each later result is matched
       one sector early, so that page and every later page fail at their last
       sectors, and the flag is set. The last sector read before the channel
       goes idle never gets a result, so its vector never completes and every
       later completion waits behind it. Only a core reset ends this, and it
       also clears the flag.
     - No RTL change, because the check reports the fault and does not
       realign the results. Section 7.4 of the interface specification states
       this outcome, and that software reads ``SLOT_HELD`` before the core
       reset.
     - Not tested, because the case breaks the codec protocol. The documents
       carry it.

The findings on the 1 GHz grade are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 33 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - Section 14.2 leaves 380 ps inside the block for a core stream, counted
       from the mean clock arrival. An input delay is launched from the
       reference register's late arrival and the port register captures on
       its early one, so the 5% OCV of both clock paths comes off every
       input. In r08 the reference register is clocked at 280.3 ps, and
       ``u_completion.cpl_data[42]``, whose own late arrival (277.4 ps) is at
       the mean, captures at 237.3 ps. With 23.3 ps of setup an input path
       has 314 ps. Scan shift times every input from 0 ps, and at FF the same
       derate asks for 37 ps of path into a port register.
       ``ldpc_wr_data[5]`` meets it with an HB4xp67 and an HB3xp67 (30.3 ps of
       hold slack at FF), which take 187 ps at SS, and that path has 127 ps of
       setup slack with no logic at all.
     - The budget row gives 314 ps into an input register and 383 ps from an
       output register, which is launched on its late arrival as the
       reference is. A port register fed straight from its pin keeps about
       37 ps of delay at FF for scan shift. The slices of item 1 are sized
       against these figures (row G2), and the failing classes are judged
       against them after placement.
     - Grade path map after placement, sign-off slack items (setup at SS in
       both functional modes, hold at FF in ``scan_shift``)
   * - G2
     - high
     - The slice loads both of its data registers with enables built from the
       port's valid or ready. Synthesized at 96 bits as the completion slice,
       ``cpl_ready`` reaches 195 flops (the enables of ``out_data_q`` and
       ``skid_data_q`` and the three control flops). That is the structure of
       the class that the slice should remove. In r08 ``cpl_ready`` reaches
       199 flops through two logic levels and six buffers in 426 ps, against
       the 314 ps of row G1 (-112.1 ps). The command slice loads 259 flops
       from ``cmd_valid`` and the read data slice 163 from ``ldpc_rd_ready``.
       On ``ldpc_wr_`` the slice adds 159 such loads where release 1.1 has
       one, because ``ldpc_wr_valid`` reaches only ``word_valid`` (76.0 ps of
       slack), and ``ldpc_res_valid`` is alike (83.2 ps). Both of those
       streams are already taken at port registers in every cycle.
     - The slice holds two entries with a write pointer and a read pointer.
       An entry is written only while it is free, through an enable made from
       flops alone, and output data leave through a 2:1 choice on the read
       pointer, kept in one copy for each group of about 12 data bits. The
       port's valid or ready then loads only the pointers and the two valid
       flags, and an output path is about 270 ps against 383 ps at the r08
       cell delays. ``ldpc_wr_`` and ``ldpc_res_`` keep the port registers of
       release 1.1 without a slice, and their ready comes straight from a
       flop (row G4).
     - Grade path map after placement (port classes of ``cpl_ready``,
       ``cmd_valid``, ``ldpc_rd_ready``, ``ldpc_wr_valid`` and
       ``ldpc_res_valid``), sign-off slack items, ``+test=backpressure`` on RTL
       and netlist
   * - G3
     - high
     - The command slice's ready follows its own two entries only. After a
       core reset ``cmd_ready`` rises as soon as the port reset ends, while
       intake still waits for the settings copy and the codec flush
       (specification, section 2.9, interface specification, section 7.5),
       and the slice takes a header and a page beat. ``+test=reset_core`` and
       ``+test=reset_all`` fail with "cmd_ready before the codec flush
       completed". With all 16 slots in use the slice takes the next header,
       and ``+test=full_slots`` fails with "header taken with all 16 slots in
       use".
     - ``cmd_ready`` comes from the slice's flop and is set only when intake
       could take the next beat, with the settings copy landed, the codec
       flush done and, for a header, a free slot that no header held in the
       slice has claimed. The slice counts the page beats of each vector from
       its header to know the next header. A slot freed by a completion then
       serves a header from a later edge, which the ordering table of the
       interface specification and the bench's slot model give (row G6).
     - ``+test=reset_core``, ``+test=reset_all``, ``+test=full_slots``,
       ``+test=collisions``, four-state reset simulation (``cmd_ready``
       rising after the core reset)
   * - G4
     - high
     - With the port reset on one flop of each slice, every core port closes
       one edge later than section 12.1 of the interface specification
       states. The synchronizer output falls after the second rising edge
       after ``rst_core_n`` falls, the slice flops clear at the third and the
       logic at the fourth. The bench models the two synchronizer stages and
       requires every core port closed from the falling edge after the second
       rising edge. At that edge ``ldpc_wr_ready`` and ``ldpc_res_ready`` are
       still high, so ``+test=reset_core``, ``+test=reset_all``,
       ``+test=rate_switch`` and ``+test=errors`` fail at their first core
       reset with "ldpc_wr_ready while the core is in reset". After the reset
       the ports also open one edge later.
     - The core reset synchronizer stands beside the north-edge slices. Its
       output closes each core port handshake through one gate at the slice
       and resets the logic, as in release 1.1, so the released port timing
       stands and the two-level reset is not needed. Its input from
       ``rst_core_n`` is bounded at 1,000 ps, and at the r08 cell delays the
       path from the synchronizer to the farthest core port is about 330 ps
       against 383 ps. Moving the interface and the bench by one edge
       instead would change the reset timing that the chip sees.
     - ``+test=reset_core``, ``+test=reset_all``, ``+test=rate_switch`` and
       ``+test=errors`` (closed-port checks at each core reset), four-state
       reset simulation, crossings item, grade path map (synchronizer to the
       core ports)
   * - G5
     - medium
     - Item 3 does not say which entry the copy holds. Loaded from
       ``result_entry[result_next]`` at each edge, the copy still holds the
       sector of a result in the cycle after that result is taken. Results
       for one-sector pages 3 and 4 are taken at consecutive edges, and page
       4 is compared with the slot and page of page 3, fails with A1h and sets
       ``SLOT_HELD`` [31], as in row E2. Choosing the entry after the edge by
       ``res_take`` puts the pointer compare, the increment and the 16:1
       select ahead of the copy, close to the nine levels of the failing
       class (-24.1 ps).
     - Two copies, for the entries at ``result_next`` and at the position
       after it, are reloaded every cycle through 16:1 selects on registered
       pointers, and ``res_take`` only chooses between them, so one 2:1
       choice follows the take. A copy reloaded every cycle sees an entry
       written at sector start one cycle later, long before its result can
       arrive.
     - ``+test=errors`` (a wrong page inside 16 results taken back to back),
       ``+test=order`` (results of one vector back to back, the flag read as
       0), grade path map (``u_codec`` class)
   * - G6
     - medium
     - With the completion slice between the unit and the port, the unit's
       handshake is ``out_valid`` with the slice's ready, and the slot release
       and the held flag follow it. All 16 slots are in use and the host
       holds ``cpl_ready`` low. The oldest completion, without a failed page,
       moves into the slice, its slot is freed, and a waiting header takes it
       while the completion is still offered. That breaks the rule that a
       slot stays in use until its completion is taken (interface
       specification, section 4), and ``+test=full_slots`` and
       ``+test=backpressure`` fail with "header taken with all 16 slots in
       use". A failed vector shows in ``SLOT_HELD`` before its completion is
       taken in the same way.
     - The release and the held flag follow the port handshake, registered
       in the slice together with the slot and the failed flag of the
       completion taken, so ``cpl_ready`` loads only those few flops. The
       slot then frees one edge later than in release 1.1. That edge, the
       command slice's cycle and the registered ready of row G3 set when a
       freed slot serves a header, and the ordering table of the interface
       specification and the bench's slot model give it.
     - ``+test=full_slots``, ``+test=backpressure`` (``cpl_ready`` stalls
       with all slots in use), ``+test=order`` (held vector and its release)
   * - G7
     - low
     - Item 4 gives 4 cycles from the record input to ``cpl_valid``, and
       section 2.8 still allows two more cycles for a waiting register
       release. The completion unit check reads ``u_completion.cpl_valid``,
       ahead of a slice outside the unit, and would go on measuring 3 cycles.
       At the port the oldest vector, whose last status is taken in cycle 0
       while a ``SLOT_RELEASE`` reaches the unit in cycle 1, loads in cycle 3
       and shows ``cpl_valid`` in cycle 5, at the limit. Two cycles of release
       wait occur only behind an older completion. ``+test=order`` gave 6
       cycles from the last decode result on release 1.1 and will give 8 with
       the two slices, at its limit of 8. A sector also waits for its result from
       four cycles before its first word, not three (interface
       specification, section 7.4).
     - The completion unit check reads ``cpl_valid`` at the port. Section 2.8
       gives one cycle of release wait for the oldest vector, and the
       interface specification gives the four-cycle window. The grade's run
       record states that both latency figures sit at their limits.
     - Completion unit check (``make cpl-run``) on the grade, ``+test=order``
       (``FIGURE cpl_latency_cycles`` and the stray result)
   * - G8
     - medium
     - At 1.000 ns tWB (100 ns) is 100 core cycles, so the reset value of
       ``T_WB`` (96) no longer covers it as section 2.2 requires. Its guard of
       100 to 124 cycles lasts 100 to 124 ns, and only the result crossing
       latency is left over tWB, where 850 MHz left 17%. The reset value of
       ``BUSY_TIMEOUT`` gives 16.8 to 17.8 ms instead of 19.7 to 21.0 ms.
     - The reset value stays 96, because the grade's bench is the locked
       bench of release 1.1, which reads 96 at power-up in every run. The
       guard still ends after tWB in every case, by the result crossing
       latency. Section 14 and the integration notes give 112 (0070h) as the
       value to write at 1 GHz, a tick of 29 cycles and a guard of 116 to
       144 ns, and restate the ``BUSY_TIMEOUT`` figures.
     - Every bench run at power-up (reset values), ``+test=collisions`` and
       ``+test=reset_core`` with the full tWB, on the grade
   * - G9
     - low
     - Section 14.2 gives 911 ps for an SRAM read at 850 MHz, while
       1,141 - 240 = 901 ps, as section 3 has.
     - The row reads 901 ps. The 1 GHz figure (730 ps) is right.
     - No test, as the figure belongs to the document
   * - G10
     - high
     - Found after the review, when the four-state reset check failed on the
       grade's netlist (15,064 unknown values in run r09), and traced on the
       development build of the restart to three causes. The unit reset
       state machines of the two crossings have no reset, and the channel
       clock is stopped under the chip reset. At power-on the channel side
       keeps the state in which it came up, and the core side can finish a
       handshake against a request or acknowledge that was never sent. It
       then opens with its own pointer cleared against a frozen Gray
       pointer, and either pops a result that was never written or reports
       room that does not exist. A bounded model of one crossing and both
       synchronizers from any start state finds such a case for each FIFO.
       With that fixed, 11,237 unknown values remained. The channel
       sequencer loads the unwritten crossing head into its descriptor
       registers at every idle cycle, and the gate models carry those bits
       through the recoded phase state into ``phy_ce_n``, ``phy_re``,
       ``phy_we`` and ``phy_dq_oe`` from the first cycle after the channel
       reset. The logic does not depend on them, as the ``rtl`` proof shows,
       but the check cannot tell. Six of the eight ``scan_out`` ports show a
       data register without a reset, the last flop of their chain.
     - The chip reset restarts both sides of each crossing through the core
       and channel reset synchronizers (specification, section 14.3, item
       7). Each side waits in the arm state with its request, acknowledge
       and pointer cleared until seven edges after the chip reset has
       passed two flops, and then runs a full handshake. The descriptor
       registers load only a written head and clear at the channel reset
       (item 8). Each ``scan_out`` port is driven through an AND with
       ``scan_mode`` (section 14.4). Holding the forced descriptor bits at 0
       in the development netlist's simulation left only ``scan_out``
       unknown.
     - Bounded model of the crossings from any start state
       (``tests/xprop/run_unit_reset.sh``, which fails with the restart held
       off), four-state reset simulation on the grade's final netlist, every
       bench run on RTL and netlist (power-on), crossings item, floorplan
       check and scan shift simulation (chains through the gate)
