# Downham-NFC

Downham-NFC is one NAND flash channel controller of an open-channel SSD
controller, implemented as a flat ASAP7 block (`downham_nfc`) that the chip
places eight times. It takes 128-bit vector commands of up to 64 pages, keeps
them in a four-bank scatter list, queues one operation per page on each of 16
dies, runs reads, programs and erases on a 16-bit NAND channel at 800 MHz or
333 MHz with scrambling and CRC-32 per sector, moves sector data to and from
the LDPC codec through four two-clock sector buffers, and returns one 96-bit
completion per vector in submission order. The block holds 13 SRAM macros.
Releases 1.0 and 1.1 run the core clock at 850 MHz, and release 1.1 also
checks the tag of every decode result, as an ECO on the routed block of
release 1.0. Release 2.0 is the 1 GHz core grade: the function of release
1.1 in the same outline and pins, about 48,000 placed cells, closed at a
1.000 ns core period.

![Routed block of the 1 GHz grade, runs r19 and r20 (the same layout)](runs/layout_1ghz.png)

The design is specified in [doc/spec.rst](doc/spec.rst) (section 14 for the
grade), its ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the notes for chip integration in [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/runs.rst).

## Releases

Three releases stand side by side. Release 1.0 is built by the locked sources
alone, release 1.1 is an ECO on its routed database, with the RTL and bench
changes as patches in `eco/` that make applies to copies in `build/`, and
release 2.0 is the 1 GHz grade, built from synthesis to GDS on the 1.1
sources with a patch of its own (`grade_1ghz/`).

| Release | Commit | Built by | Release run | Verdict |
|---|---|---|---|---|
| 2.0 (1 GHz grade) | `30de7c9` (grade RTL, constraints and flow unchanged since `1b4a058`) | `make grade-signoff` | r20 (r19 on `1b4a058`) | `SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc` |
| 1.1 | `1d5385e` (r07 ran on `fefb9f8`) | `make eco-signoff` | r07 | `SIGNOFF OPEN downham_nfc-eco (not signed off): 29 passed; open: sdc` |
| 1.0 | `308e832` | `make signoff` | r05 (r06 repeated it) | `SIGNOFF OPEN downham_nfc (not signed off): 28 passed; open: sdc` |

No release is signed off. The one open sign-off item of all three is the
ready/busy driving cell of the `sdc` check, a fault of the command described
under release 1.0 below.

## Release 2.0: the 1 GHz grade

The grade has the function of release 1.1 (`ID` version 02h), with two of
its faults mended (below), and closes at a 1.000 ns core period with 30 ps
of setup uncertainty in every mode at SS and FF. Its outline, ports, pin
shapes and pin order are those of release 1.0, so it takes the same place on
the chip. For the chip it differs in its Liberty views, its core clock and
the value of `T_WB`: the reset value 96 (0060h) does not cover tWB at 1 GHz,
so software must write 0070h (112) before the first operation.
The grade's RTL takes a PHY word only as the answer to a read strobe of an
earlier channel cycle, so a status phase takes exactly its one word, and a
settings copy no longer restarts the shared guard and timeout ticks
(specification, section 14.3). `tests/phy_answer` and `tests/settings_copy`
fail on the RTL of releases 1.0 and 1.1 and pass on the grade's.
Every north-edge stream passes a registered two-entry slice,
the core reset synchronizer closes the ports through one gate and resets each
unit through a registered copy of its own, and the result tag check compares
with a registered copy of the waiting sector (specification, section 14).
After the chip reset both sides of each crossing restart, the channel
sequencer loads only written descriptors, and each `scan_out` port is gated
with `scan_mode`, so that the four-state reset check passes on the final
netlist (review row G10).
Its latest release run is r20 ([runs/r20_grade_release.rst](runs/r20_grade_release.rst)),
`make grade-signoff` in a clean clone of `30de7c9` with an empty `build/`,
which ran from the release 1.0 floorplan through the grade's flow, the
whole sign-off run and the own checks. It ended
`SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc`, with
`frozen`, `equiv`, `rtl`, `crossings` and `slack` passing. The make target
ended with an error, because three runs of the own checks failed: the two
listed in `signoff/pending` and the crossing restart model's time-out, all
described below. Its layout and figures equal those of run r19
([runs/r19_grade_mends.rst](runs/r19_grade_mends.rst)), which laid out the
same RTL, constraints and flow from `1b4a058`. Releases 1.0 and 1.1 were
last rebuilt from a clean clone of `eb2a911` in run r17
([runs/r17_release_rebuild.rst](runs/r17_release_rebuild.rst)) by `make
signoff` and `make eco-signoff`, with the figures of r05 and r07 and their
own checks passing. No later commit changes their sources.

| Target | Limit | Grade (r19, r20) | Release 1.1 (r07) | State |
|---|---|---|---|---|
| Setup at SS, functional / scan shift | 0 ps at 1.000 ns core | +4.9 / +473.3 ps | +26.4 / +454.9 ps at 1.176 ns | met |
| Hold at FF, functional / scan shift | 0 ps | +8.1 / +4.5 ps | +7.3 / +6.8 ps | met |
| Skew, core / channel / register (SS) | 80 ps | 51.2 / 25.9 / 19.3 ps | 29.0 / 23.9 / 18.8 ps | met |
| Skew of `clk_scan` in scan shift, SS / FF | 80 ps | 51.2 / 57.4 ps | 29.0 / 35.4 ps | met |
| Core insertion (SS) | 350 ps | 317.5 ps | 293.1 ps | met |
| Channel insertion (SS), both rates | 380 ps | 218.5 / 218.7 ps | 217.4 ps | met |
| Port budgets | 590 ps core streams, 440 ps / 1.05 ns PHY, 4.5 ns register | in every SDC, timed in the slack items | same | met |
| SLVT share | 25% | 14.93% | 13.98% | met |
| Static IR drop, VDD | 2% | 1.34% | 1.46% | met |
| Power, workload at TT | none | 87.1 mW (estimate) | 78.6 mW | |
| Ports, pins, pin order, outline | those of release 1.0 | unchanged (`frozen`) | unchanged | met |
| Layout against the grade's synthesis and RTL | proved equal | `equiv` and `rtl` pass | | met |
| Bench on RTL and netlists, coverage, mutants | every run; 90%; 85% and 70% | pass; 97.9% and 96.1%; 93.3% and 85% | pass | met |
| Bus fill in data phases | 100% | 100% (`+test=workload`) | 100% | met |
| Completion latency, record gap | 5 cycles, 1 cycle | 3 cycles, 1 cycle (four runs, and reset_chan under seeds 2 to 16, 19 cases in 13 seeds); the reset_chan run fails | 3, 1 | open (test) |
| Rate switch, RTL and netlist | no phase under 625 ps, no lost sector | 625 ps over 102,168 phases and 29 switches, none lost; core_mid passes; the core run fails (second reset never asserted) | 625 ps, none lost | open (test) |
| Scan shift through every chain | every chain shifts | 8 chains (1,281 x 5, 1,277, 573, 193), pass | 8 chains | met |
| Reset, four-state | no control output unknown | RTL and final netlist pass | RTL only | met |
| Size | about 50,000 placed cells, 13 macros | 48,215 placed cells, 13 macros | 44,177 | as built |
| Die area | at most 18,600 um2 | 18,581 um2 | 18,581 um2 | met |
| `T_WB` reset value | covers tWB (100 ns) | 96 core cycles (0060h) against 100 at 1.000 ns; software must write 0070h | 96 cycles, 112.9 ns at 1.176 ns | open (miss) |

Still open in the grade besides the `sdc` item:

* The reset value of `T_WB`, 96 (0060h), does not cover tWB (100 ns) at
  1 GHz, where tWB is 100 core cycles and the interface guarantees a guard
  of only `T_WB` cycles (specification, section 2.2). Software must write
  0070h (112). The reset value stays 96, because the grade's bench is the
  locked bench of release 1.1, which reads 96 at power-up in every run.

Each item below is listed in `signoff/pending`:

* The rate switch simulation's `core` run plans its second reset in switch
  30, and the grade's run shows 29 switches, so that reset is never asserted
  and the run fails. The rate groups of one section of the bench alternate
  as core and channel work interleave, so the count follows the core period
  and the cycle timing of the RTL. In probes (r14 record) only release 1.1's
  RTL at 1.176 ns reaches a 30th switch: release 1.1's RTL at 1.000 ns and
  the grade's RTL at either period stop at 29. The `core_mid` run beside
  it, with resets in switches 1 and 15, passes.
* The completion unit check's `reset_chan` run offers no two records of one
  vector back to back on the grade and fails. The `reset_chan_unit` run,
  which drives the unit alone, gives 1,073 such cases at a gap of 1 cycle.
  On release 1.1 the five cases of that run are two pages of one vector
  aborted by one channel reset, and on the grade the resets fall at other
  points of the traffic (probe in the r14 record). Run at 1.176 ns, the
  grade's RTL gives 2 cases and passes, and release 1.1's RTL at 1.000 ns
  gives 1. The same test under seeds 2 to 16 passes on the grade's RTL in
  r19 and r20, with 19 such cases at a gap of 1 cycle in 13 of the 15 seeds.
* The reset copy mutant (`scan_mode` inverted in a registered core reset
  copy) survives the bench. `tests/core_reset` catches it inside the result
  crossing, and no port check shows it.
* The four survivors of releases 1.0 and 1.1 survive on the grade too. For
  the buffer order one, `tests/program_order` puts two programs of one die
  into both program buffers at 48 swept offsets and passes on the planted
  mutant as on the design: the fill take never comes closer than 635 core
  cycles to the data-in result whose edge the mutant needs. It fails on a
  copy whose wait flag never clears.
  For the channel mux one, `tests/chan_mux` proves on a model without cell
  delays, with every clock at its specified period and any phase, that the
  mutant keeps the interface's rules for the channel clock as the design
  does (no overlap, whole high phases, low phases of at least 625 ps). It
  only starts the slow branch earlier, which the interface leaves open. The
  proof fails on a copy without the fast-side wait.
* In r19 and r20 the crossing restart model stopped at its 600 s time-out
  on this machine and so failed. Alone with a longer limit it passed every
  task at depth 55 in 767 s, and its default limit is now 1,800 s. At that
  limit `make grade-unit-reset` passed on r20's build at `7aef62f`. The
  whole `make grade-own-checks` has not run again since.
* The release bars on the layout of r19 and r20 ended `SIGNOFF FAIL
  downham_nfc_1ghz (not signed off): 29 passed; failed: sdc`, on the same
  ready/busy item.
* Setup closes by 4.9 ps at SS, from the core reset synchronizer to
  `ldpc_rd_valid`. The worst paths of r19 are in
  [runs/r19_worst_paths.txt](runs/r19_worst_paths.txt).
* Hold closes by 4.5 ps at FF, in scan shift between two registers on
  `clk_scan` (`u_regs.core_wdata[27]` to `u_bridge.data_q[27]`), and by
  8.1 ps in the functional modes. A chip that times the block flat can
  read hold inside it a few picoseconds worse, so the chip must check scan
  shift hold in its own flat timing.

## Release 1.1

Release 1.1 checks each decode result's tag bits 13:4 (slot and page)
against the sector that the result is matched to. A mismatch fails that
sector's page (status bit 5, fail bitmap and count), and `SLOT_HELD` bit 31
reads 1 until the next core reset. The `ID` version is 02h. Release 1.1 is
commit `1d5385e`, and its release run is r07
([runs/r07_eco_release_1_1.rst](runs/r07_eco_release_1_1.rst)), a
`make eco-signoff` in a clean clone whose ECO stages, sign-off run and own
checks ran on commit `fefb9f8`. Later commits change documents and run
records, and take the completion unit checks out of `make eco-signoff`.
The whole run ended `SIGNOFF OPEN downham_nfc-eco (not signed off): 29
passed; open: sdc`, with `frozen` and `equiv` passing, and the release bars
ended `SIGNOFF FAIL downham_nfc-eco (not signed off): 29 passed; failed:
sdc`. Every figure below comes from r07.

| Target | Limit | Release 1.1 (r07) | Release 1.0 (r05) | State |
|---|---|---|---|---|
| Released cells moved | 0 | 0 | | met |
| Cells added | at most 900 (twice the plan's 450) | 431 | | met |
| Cells removed | at most 152 (twice the plan's 76) | 76, listed as placement exceptions | | met |
| Nets rerouted | at most 1,500 (twice the plan's 750) | 1,056 | | met |
| Ports, pins, pin order, outline | unchanged | unchanged (`frozen`) | | met |
| ECO netlist against the patched RTL | proved equal | `equiv` and `rtl` pass | | met |
| Setup at SS, functional / scan shift | 0 ps | +26.4 / +454.9 ps | +41.9 / +454.9 ps | met |
| Hold at FF, functional / scan shift | 0 ps | +7.3 / +6.8 ps | +8.8 / +5.6 ps | met |
| Skew, core / `clk_scan` (FF) | 80 ps | 29.0 / 35.4 ps | 28.9 / 35.4 ps | met |
| Core insertion | 350 ps | 293.1 ps | 293.1 ps | met |
| SLVT share | 25% | 13.98% | 14.11% | met |
| Static IR drop, VDD | 2% | 1.46% | 1.46% | met |
| Rate switch, RTL and ECO netlist | no phase under 625 ps, no lost sector | 625 ps over 102,705 phases, none lost | 625 ps over 102,659 phases, none lost | met |
| Scan shift through every chain | every chain shifts | 8 chains, longest 1,194 flops | 1,185 | met |
| Bench, coverage, mutants on the patched RTL | pass; 90%; 85% and 70% | pass, four survivors as in r05 | | met |
| Ready/busy input | fixed 60 ps transition | 60 ps (project check); `sdc` asks for a driving cell | | open (command) |

Still open in release 1.1 besides the `sdc` item:

* Release 1.1 keeps two faults of release 1.0, which the grade mends
  (specification, section 14.3). A PHY word that answers no read strobe is
  taken in a status or data-out phase, also as the page status, and a status
  phase ends on an early word before its requested word has returned. Every
  settings copy restarts the shared guard and timeout ticks, so settings
  writes more often than one tick period hold back the ready/busy guard and
  the busy timeout (about 1 ms a tick at the reset value of `BUSY_TIMEOUT`).
  `tests/phy_answer` and `tests/settings_copy` fail on the RTL of both
  releases.

* The worst functional setup path lost 15.5 ps against r05. The mismatch
  flag's synchronous reset added a load to the core reset synchronizer, whose
  path to `cpl_valid` is the worst of the block in both releases.
* The completion unit checks (`make cpl-checks`) were not run on release
  1.1, because their script takes the released bench. The ECO leaves that
  unit as released.
* The four-state reset check runs on the patched RTL only. Its netlist form
  fails on both releases, through the unreset state machines of the
  crossings in the kit's cell models.
* A codec that drops a result (review row E18) is not tested.

## Release 1.0

Release 1.0 is commit `308e832`. Its release run is run r05, one
`make signoff` of a clean checkout of that commit with an empty `build/`
([runs/r05_clean_checkout.rst](runs/r05_clean_checkout.rst),
[runs/release_1.0.rst](runs/release_1.0.rst)). Every figure below comes from
r05 unless the row says otherwise. The block is **not signed off**. The whole
run ended `SIGNOFF OPEN downham_nfc (not signed off): 28 passed; open: sdc`,
and the release bars (`signoff run ... --release`) ended `SIGNOFF FAIL
downham_nfc (not signed off): 28 passed; failed: sdc`. The one open item is
the ready/busy driving cell of the `sdc` check. The specification gives
`phy_rb_n` a fixed 60 ps transition instead, and the locked driver entry
leaves it out, but the command still asks for a driving cell. The item stands
in `signoff/pending` as a fault of the command, and the project's
`tests/ready_busy` check confirms the 60 ps transition in every mode. Run
r06 judged it again with version 1.6d of the command, with the same result.
The project's own checks all passed in r05 and r06, and every layout and
timing figure of r06 equals that of r05.

| Target | Limit | Measured (r05, commit 308e832) | State |
|---|---|---|---|
| Setup at SS, every mode | 0 ps slack at 1.176 ns core, 1.25/3.0 ns channel, 10 ns register and scan | +41.9 ps (full and compatibility rate), +454.9 ps (scan shift) | met |
| Hold at SS and FF, every mode | 0 ps slack | +8.8 ps functional (FF), +5.6 ps scan shift (FF) | met |
| Uncertainty | setup 3% of each period, hold 10 ps | in every SDC, sign-off `sdc` items | met |
| Skew, every domain | 80 ps | core 28.9, register 18.8, channel 24.4 ps at both rates | met |
| Skew of `clk_scan` in scan shift | 80 ps | 28.9 ps (SS), 35.4 ps (FF) | met |
| Core insertion | 350 ps from its pin | 293.1 ps (SS) | met |
| Channel insertion | 380 ps from the PHY pin through the mux | 217.4 ps (SS), both rates | met |
| Port budgets | 590 ps core streams, 440 ps / 1.05 ns PHY, 4.5 ns register, minimum 40 and 30 ps | in every SDC, timed in the slack items | met |
| Drive and load | x4 buffer on inputs, 2 fF on outputs, one model in every mode | sign-off `sdc` items | met |
| Ready/busy input | fixed 60 ps transition | 60 ps in every mode (project check); sign-off `sdc` asks for a driving cell | open (command) |
| SLVT share | at most 25% of cells | 14.11% | met |
| Static IR drop | 2% per rail (block share) | 1.46% VDD, 1.05% VSS | met |
| Slew, capacitance | Liberty limits | no pin over | met |
| Rate switch, RTL and final netlist | no phase under 625 ps, no lost sector | 625 ps over 102,659 phases and 29 switches, none lost; core and channel resets inside switches, every sector accounted for | met |
| Bus fill in data phases | 100% | 100% (`+test=workload`) | met |
| Completion latency | 5 core cycles from the last page status entering the completion unit | 3 cycles (`make cpl-checks`) | met |
| Completion retire rate | one record per cycle to one vector | 1 cycle between records (`make cpl-checks`) | met |
| Outline | 2:1 at 54% starting utilization | core 187.92 x 93.96 um at 54.0% | met |
| Die area | at most 18,600 um2 | 18,581 um2 (191.16 x 97.20 um) | met |
| Size | about 50,000 placed cells, 13 SRAM macros | 43,822 placed cells, 13 macros | as built |
| Signal layers | M1 to M7 | no signal above M7 | met |
| DRC, LVS | no error beyond a stock block's | pass | met |
| Scan | every chain shifts on the final netlist | 8 chains (1,185 x 5, 1,184, 569, 193), pass | met |
| Reset | no control output unknown after reset | 1,893 checks, none unknown | met |
| Bench on RTL and netlists, coverage, mutants | every run; 90% lines and branches; 85% and 70% | pass; 97.5% and 95.5%; 96.7% and 85% | met |

The block is flat, so flat timing is the sign-off run's own. Figures that
involve the SRAM macros rest on their typical-only Liberty views and are
estimates.

Still open besides the `sdc` item:

* A PHY word that answers no read strobe is taken, and every settings copy
  restarts the guard and timeout ticks, as described under release 1.1.
* The bench time depends on the host. The twelve runs took 19.5 s together
  in run r06 (commit `bb36d68`, [runs/r06_new_host.rst](runs/r06_new_host.rst)),
  under the 40 s that the sign-off command notes, but the same bench took
  48 s in r05 and 46 s in `.ci/run` on the earlier, slower host.
* Four mutants survive the bench, one of 30 in the whole draw and three of 20
  in the control draw. No stimulus within the specification was found that
  changes the ports beyond what it allows, so no better test was written. The
  reasons, from port traces of each planted mutant and from the RTL, are in
  the r06 record. None is a formal proof.
* The completion latency and retire rate are measured in a top of their own
  (`tb/nfc_cpl_tb.sv`, four tests), because the sign-off bench may not reach
  inside the block. The sign-off bench measures 6 cycles at the ports.

Continuous integration (`.ci/run`) works on the grade and passed on a
clean clone of commit `a29ff4e` with an empty `HOME` and no lock beside it
in 1,007 s, beside the own checks of run r20. The commits after it change
documents and run records only. The
design and bench checks of releases 1.0 and 1.1 and their completion unit
checks moved to `make release-checks`, run before each release.

## Building

The project needs the installed `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` also needs the Debian package
`rumur`.

| Command | Result |
|---|---|
| `.ci/run` | the test command of continuous integration, which runs `make ci` |
| `make ci` | on the grade: lock, design, bench, mutants and coverage beside the flow through global placement with its floorplan and scan checks, then `signoff run --early` on the placed database, the stream slice test and the PHY word and settings copy tests |
| `make lint` | Verilator lint of the RTL |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |
| `make synth` ... `make finish` | one flow stage each: synth, floorplan, place, repair, dplace, cts, route, eco, finish |
| `make eco` | the ECO stage: repairs what routing left, mode by mode, and writes `8_eco.odb` (a copy when nothing is violated) |
| `make views` | the hand-off views below |
| `make signoff` | every stage from the sources, the whole sign-off run, then `make own-checks` |
| `make own-checks` | rate switch, four-state reset, scan shift, completion unit, clock tree, SLVT share and ready/busy checks |
| `make eco-sources` | release 1.1: the patched RTL, bench and design file in `build/eco/` |
| `make eco-synth` ... `make eco-finish` | release 1.1, one ECO stage each: synthesis of the patched RTL, cone extraction and remap, apply, repair, finish |
| `make eco-views` | the hand-off views of release 1.1 in `build/eco/flow/views/` |
| `make eco-signoff` | release 1.1 from the sources: the release 1.0 flow to its routed database, the ECO stages and views, the ECO's whole sign-off run, then the project's own checks on the ECO netlist |
| `make eco-ci` | the design and bench checks of release 1.1 |
| `make grade-sources` | the grade's staged tree in `build/1ghz/src`: release 1.1 sources, `grade_1ghz/rtl.patch`, the grade's constraint and flow files |
| `make grade-synth` ... `make grade-views` | the grade's flow stages, run by the released flow rules in the staged tree |
| `make grade-signoff` | the grade from the sources: the release 1.0 floorplan for the frozen pins, the grade's flow to GDS and views, its whole sign-off run, then `make grade-own-checks` |
| `make grade-own-checks` | rate switch, four-state reset (RTL and final netlist), scan shift, SLVT share, ready/busy, clock tree, completion unit, stream slice, crossing restart model, core reset, program order, channel clock mux, PHY word and settings copy checks on the grade |
| `make grade-unit-reset` | the bounded model of a crossing FIFO and its reset synchronizers from any start state |
| `make grade-core-reset` | a core reset alone with phase results waiting in the result crossing, on the grade's RTL |
| `make grade-program-order` | two programs of one die in both program buffers, with the held program words released at 48 swept offsets, on the grade's RTL |
| `make grade-phy-answer` | status and data-out phases with PHY words that answer no read strobe, on the grade's RTL |
| `make grade-settings-copy` | the ready/busy guard and the busy timeout with settings copies every few tens or hundreds of nanoseconds, on the grade's RTL |
| `make grade-chan-mux` | a proof of the channel clock mux's phases at the PHY clock periods, on the design and on the surviving slow-side wait mutant, with a copy that lacks the fast-side wait, which must fail |
| `make release-checks` | the design and bench checks of releases 1.0 and 1.1 and their completion unit checks, run before each release instead of in CI |

`build/` holds every generated file and is rebuilt from the committed sources.

## Views

`make grade-views` writes the same views of the grade into
`build/1ghz/flow/views/`, with its layout in `build/1ghz/flow/final.gds` and
its routed database in `build/1ghz/flow/final.odb`. `make views` writes the
hand-off views of release 1.0 from the database of
its ECO stage, one mode and corner a session, into `build/flow/views/`, and
`make eco-views` writes the same files of release 1.1 into
`build/eco/flow/views/`, with its layout in `build/eco/flow/final.gds` and
its routed database in `build/eco/flow/final.odb`. None is committed.

| View | File | Target |
|---|---|---|
| Layout (SRAM macros as empty cells) | `build/flow/final.gds` | `make finish` |
| Abstract | `downham_nfc.lef` | `make views` |
| Timing models | `downham_nfc_full_rate_SS.lib`, `_full_rate_FF.lib`, `_compat_rate_SS.lib`, `_compat_rate_FF.lib` | `make views` |
| Netlist | `downham_nfc.v` | `make views` |
| Parasitics | `downham_nfc_SS.spef`, `downham_nfc_FF.spef` | `make build/flow/views/downham_nfc_SS.spef` |
| Constraints | `downham_nfc_full_rate.sdc`, `_compat_rate.sdc`, `_scan_shift.sdc` | `make views` |
| Routed database | `build/flow/final.odb` | `make finish` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module a file |
| `tb/` | self-checking testbench and the macro simulation models |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | one SDC per mode and the files they share |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `tests/` | the project's own checks beside the sign-off command |
| `eco/` | release 1.1: RTL and bench patches and the ECO stages |
| `grade_1ghz/` | release 2.0: RTL patch, constraints, flow overlays, pin list and make rules of the 1 GHz grade |
| `signoff/` | sign-off configurations of both releases, locked limits and the open items |
| `doc/` | specification, interface and review |
| `runs/` | run table, run records and the layout pictures |
