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
fixes are part of the design as built and revise the fixes of R10 and R14.


2 Findings
==========

Each finding is listed below with its failing case, severity, fix and the test
or run that covers it.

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
     - Bench single die and workload runs
   * - R2
     - high
     - The last sector of a read waited with ``ldpc_rd_ready`` low, the
       completion was taken, the slot was reused and the remaining words left
       with the new vector's tag. A failed vector's status bytes were
       overwritten before they were read.
     - A read vector completes only after all its decode results. A vector
       with a failed page holds its slot until ``SLOT_RELEASE``.
     - Bench read back-pressure run
   * - R3
     - medium
     - A push for die 4 and a head read for die 0 met on single-port queue
       bank 0, and round-robin needed all 16 heads at once.
     - Each die's head is held in flops. A push that meets a head refill
       waits one cycle.
     - Pipeline model, bench collisions run
   * - R4
     - medium
     - After 30h a die can keep ready/busy high for up to tWB (100 ns), and
       data out started during tR. Status reads after 10h and D0h went out
       early in the same way.
     - Ready/busy is ignored after those commands until seen low or until
       ``T_WB`` core cycles have passed.
     - Die model of all bench runs
   * - R5
     - medium
     - At a raw bit error rate of 1e-4, 56% of 8,224-bit sectors fail a CRC
       taken before LDPC correction.
     - The CRC result travels with the sector into the status byte. A read
       page fails on a decode failure, a timeout or an abort.
     - Bench errors run
   * - R6
     - high
     - A core reset alone zeroed the core pointer of the descriptor crossing
       while the channel pointer stayed at 6, and the channel replayed old
       descriptors, an erase among them. A channel reset let the core pop
       stale results.
     - Each crossing is reset as a unit through a request and acknowledge,
       with both sides closed until it completes. Data buffers pass between
       the domains with descriptors and results.
     - Bench core reset and channel reset runs
   * - R7
     - high
     - A core reset during sector 5 of a 16-sector program, with the codec not
       reset, made the codec's remaining 1,348 words the data of the next
       page.
     - Program words carry the request's tag, and unmatched words are
       discarded. The codec flush of C2 completes the fix.
     - Bench core reset run
   * - R8
     - medium
     - Die 2 had taken 10h and was programming when ``rst_chan_n`` pulsed, and
       its page completed as aborted although it was written.
     - A die whose confirm was reported, or that shows busy within ``T_WB``
       after the reset, is polled with a status read and completes with that
       status. A read whose command phase was lost completes as aborted, and
       a lost data out phase is run again.
     - Bench channel reset run during tPROG and erase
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
     - Bench register reset and core reset runs
   * - R11
     - high
     - The core split (150 ps trunk and 200 ps tree) used the whole 350 ps
       cap before the port buffer and the AO22 scan mux (about 100 ps at SS).
       The channel clock had about 200 ps of corner cells ahead of its tree.
     - The caps are split with the corner cells included, clock cells are LVT
       or SLVT, and the buffer clock pins face the corner.
     - Insertion and skew script on the first clock tree, SS and FF
   * - R12
     - medium
     - Below a listed trunk the tree builder left gated branches unbalanced,
       84 ps of skew on this kit with 72 gates against the 80 ps cap.
     - Each gated net is listed, gated branches are balanced after the tree,
       and skew is measured at the first tree run.
     - Insertion and skew script on the first clock tree
   * - R13
     - medium
     - With an input delay and no maximum delay on ``phy_rb_n``, the crossing
       check would take it as synchronous, and RTL sampling it straight into
       state would pass.
     - ``phy_rb_n`` has ``set_max_delay`` and no input delay, and is listed as a
       synchronizer crossing.
     - Sign-off crossings check, bench ready/busy edges at random times
   * - R14
     - medium
     - ``rst_core_n`` fell 0.4 ns after an edge with ``cmd_valid`` and
       ``cmd_ready`` high. The source counted the beat at the next edge, and
       intake cleared on that edge and lost it.
     - Port handshake signals are gated with the reset synchronizer output.
       Revised with C5.
     - Bench reset runs
   * - R15
     - medium
     - ``cells = 100000`` lets a 150,000-cell netlist pass the size check.
     - No change. The 50,000 placed cells are an estimate, not a bar, and
       synthesis settings alone move the count by half. ``NUM_DIES`` is
       chosen at the first synthesis to come nearest that count, and the
       outline joins the limits as a die-area goal at RTL freeze.
     - First synthesis run, recorded in ``runs/``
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
     - Bench core reset run with non-default settings
   * - C2
     - high
     - After a core reset the codec, not reset, kept sending words for slot 0,
       page 0, sector 0, and a new vector that reused the slot and tag
       programmed them.
     - Codec flush handshake after each core reset. Words and results are
       discarded until it completes, and ``cmd_ready`` stays low until then.
     - Bench core reset run with the codec model holding old words
   * - C3
     - high
     - The descriptor pointer and the sequencer idle signal reached the core
       through separate synchronizers one cycle apart, and the rate switch
       could start while the last bus phase was running.
     - An outstanding-phase counter gates the switch, and the sequencer
       pushes a result only after the last cycle of its phase.
     - Messages model, bench rate switch run, rate switch simulation
   * - C4
     - high
     - A channel reset cut a read sector short on ``ldpc_rd_``, and the codec
       lost sector alignment.
     - A sector is offered only when all 128 words are in the block and its
       phase has ended. A channel reset leaves the buffers held by the core
       untouched, and a lost data out phase is run again.
     - Bench channel reset run with ``ldpc_rd_ready`` throttled
   * - C5
     - high
     - Asynchronous reset assertion changed handshake signals at a running
       neighbor's clock edge.
     - Assertion is synchronized as well as release. Ports close on a clock
       edge, and the logic clears one edge later.
     - Bench reset runs, four-state reset simulation
