# Downham-NFC

Downham-NFC is one NAND flash channel controller of an open-channel SSD
controller, implemented as a flat ASAP7 block (`downham_nfc`) that the chip
places eight times. It takes 128-bit vector commands of up to 64 pages, keeps
them in a four-bank scatter list, queues one operation per page on each of 16
dies, runs reads, programs and erases on a 16-bit NAND channel at 800 MHz or
333 MHz with scrambling and CRC-32 per sector, moves sector data to and from
the LDPC codec through four two-clock sector buffers, and returns one 96-bit
completion per vector in submission order. The core clock is 850 MHz. The
block holds 13 SRAM macros and about 42,000 placed cells.

![Routed block, run r02](runs/layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review of the
plan in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The block is **not signed off**. The figures below come from run r02 (RTL of
commit `314d718`, flow scripts of commit `3219f95`), the first whole run of
the sign-off command. Since then the RTL has changed twice (the channel mux
request register and the write protect output flop, commit `45bcf86`), the
power grid and repair margins have changed for the drop and slew misses, and
the sign-off configuration lists the crossings and unread bits. The routed
layout of the current commit has not been signed off yet. The open items and
their figures stand in `signoff/pending` and in the table.

| Target | Limit | Measured (r02) | State |
|---|---|---|---|
| Setup at SS, every mode | 0 ps slack at 1.176 ns core, 1.25/3.0 ns channel | +18.4 ps (full and compatibility rate), +454 ps (scan shift) | met |
| Hold at SS and FF, every mode | 0 ps slack | -2.2 ps, one scan-shift input path at FF | open |
| Uncertainty | setup 3% of period, hold 10 ps | in every SDC, sign-off `sdc` item | met |
| Clock skew | 80 ps per domain, channel at both rates | core 29.8, channel 25.0 (both rates), register 9.7 ps | met |
| Core insertion | 350 ps from its pin | 288 ps (SS) | met |
| Channel insertion | 380 ps from the PHY pin through the mux | 218 ps (SS) | met |
| SLVT share | at most 25% of cells | 14.2% | met |
| Static IR drop | 2% per rail | 2.99% VDD, 2.90% VSS at the queue macros | open |
| Slew | Liberty limits | scan-enable tree up to 346 ps against 320 ps at FF | open |
| Rate switch, RTL and final netlist | no phase under 625 ps, no lost sector | 625 ps over 102,659 phases, 29 switches, none lost | met |
| Bus fill in data phases | 100% | 100% (`+test=workload`) | met |
| Outline | 2:1 at 54% starting utilization | 187.92 x 93.96 um core at 54.0% | met |
| Signal layers | M1 to M7 | no signal above M7 | met |
| DRC, LVS | no error beyond a stock block's | pass | met |
| Gate-level bench | every run from random starts | `reset_chan` failed from random starts; bench model fixed since | open |

Flat timing is the sign-off run's own, because the block has one level.
Figures that involve the SRAM macros rest on their typical-only Liberty views
and are estimates.

## Building

The project needs the installed `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` also needs the Debian package
`rumur`.

| Command | Result |
|---|---|
| `.ci/run` | the test command of continuous integration, which runs `make ci` |
| `make ci` | lock, design, bench, mutants and coverage; the flow through global placement with its checks; `signoff run --early` on the placed database |
| `make lint` | Verilator lint of the RTL |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |
| `make synth` ... `make finish` | one flow stage each: synth, floorplan, place, repair, dplace, cts, route, finish |
| `make views` | GDS, LEF abstract, Liberty per corner, netlist and SPEF under `build/flow/views` |
| `make eco` | timing repair on the routed database |
| `make signoff` | every stage from the sources, the whole sign-off run, then `make own-checks` |
| `make own-checks` | rate switch, four-state reset, scan shift, clock tree, SLVT share and ready/busy checks |

`build/` holds every generated file and is rebuilt from the committed sources.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module a file |
| `tb/` | self-checking testbench and the macro simulation models |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | one SDC per mode and the files they share |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `tests/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface and review |
| `runs/` | run table, run records and the layout picture |
