# Downham-NFC

Downham-NFC is one NAND flash channel controller of an open-channel SSD
controller, implemented as a flat ASAP7 block (`downham_nfc`) that the chip
places eight times. It takes 128-bit vector commands of up to 64 pages, keeps
them in a four-bank scatter list, queues one operation per page on each of 16
dies, runs reads, programs and erases on a 16-bit NAND channel at 800 MHz or
333 MHz with scrambling and CRC-32 per sector, moves sector data to and from
the LDPC codec through four two-clock sector buffers, and returns one 96-bit
completion per vector in submission order. The core clock is 850 MHz. The
block holds 13 SRAM macros and about 44,000 placed cells.

![Routed block, run r03](runs/layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review of the
plan in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The RTL is frozen at commit `45bcf86`. The figures below come from run r03,
built from commit `a945b95` (that RTL and the flow scripts of that commit) and
judged by two whole runs of the sign-off command in all three modes at SS, TT
and FF ([runs/r03_signoff_current_rtl.rst](runs/r03_signoff_current_rtl.rst)).
The block is **not signed off**. The last whole run, recorded in
`runs/signoff.csv`, ended `SIGNOFF OPEN downham_nfc (not signed off): 27
passed; open: sdc`. The one open item is the ready/busy driving cell of the
`sdc` check, which the specification replaces by a fixed 60 ps transition.
That item is listed in
`signoff/pending` as a fault of the command, and the project's own
`tests/ready_busy` check confirms the 60 ps transition in every mode.

| Target | Limit | Measured (r03) | State |
|---|---|---|---|
| Setup at SS, every mode | 0 ps slack at 1.176 ns core, 1.25/3.0 ns channel | +30.6 ps (full and compatibility rate), +459 ps (scan shift) | met |
| Hold at SS and FF, every mode | 0 ps slack | +6.2 ps (scan shift, FF), +7.1 ps (functional, FF) | met |
| Uncertainty | setup 3% of period, hold 10 ps | in every SDC, sign-off `sdc` items | met |
| Clock skew | 80 ps per domain, channel at both rates | core 29.7, channel 24.6 and 25.2 (both rates), register 19.1 ps | met |
| Core insertion | 350 ps from its pin | 294 ps (SS) | met |
| Channel insertion | 380 ps from the PHY pin through the mux | 217 ps (SS) | met |
| SLVT share | at most 25% of cells | 14.0% | met |
| Static IR drop | 2% per rail | 1.46% VDD, 1.05% VSS | met |
| Slew, capacitance | Liberty limits | no pin over | met |
| Rate switch, RTL and final netlist | no phase under 625 ps, no lost sector | 625 ps over 102,659 phases, 29 switches, none lost | met |
| Bus fill in data phases | 100% | 100% (`+test=workload`) | met |
| Outline | 2:1 at 54% starting utilization | 187.92 x 93.96 um core at 54.0% | met |
| Signal layers | M1 to M7 | no signal above M7 | met |
| DRC, LVS | no error beyond a stock block's | pass | met |
| Bench on RTL and netlists, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 97.5% and 95.5%; pass | met |
| Ready/busy input | fixed 60 ps transition | 60 ps in every mode (project check); sign-off `sdc` asks for a driving cell | open (command) |

The block is flat, so flat timing is the sign-off run's own. Figures that
involve the SRAM macros rest on their typical-only Liberty views and are
estimates. The scan clock reaches its registers with 161 ps of spread in scan
shift, which the functional skew targets do not cover.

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
