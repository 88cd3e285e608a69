# Benue-HOG

Benue-HOG is the HOG feature and linear-SVM window scoring engine of a rear-camera
pedestrian-detection SoC. It takes 960 x 540 luma frames from the DMA, builds an image
pyramid at a step of the square root of two, computes HOG descriptors on every level
and scores every 64 x 128 window with a linear SVM, reporting the windows that clear a
programmed threshold. The block `hog` (top module `hog_engine`) is hardened flat in
IHP SG13G2 at 117.5 MHz with seven SRAM macros.

![Final layout, run r15](runs/r15_final.png)

Runs are listed in `runs/runs.rst`; each run record names the commit that was run.

Release 1.0 (`doc/release_notes.rst`) comes from run r15 (`runs/r15_release_run.rst`):
the whole flow from an empty build folder at 11 threads, up to the routed extraction at
commit 8d99993 and from the closing ECO on at commit 1c1390a, which changes only the
ECO and documents. `make signoff` ended with every project check passing and
`SIGNOFF PASS hog: 28 passed`, and `signoff run signoff/hog.toml --release` on the same
database with `SIGNOFF PASS hog: 29 passed`. Setup is met at the slow corner (+0.106 ns), hold at every corner
(+0.084 ns at the fast corner), and no pin is over a slew, capacitance, clock-slew or
antenna limit. The register skew is 0.455 ns and every SRAM clock leads its capture
registers by 0.396 to 0.529 ns. `signoff/pending` lists the three items that stay open,
each with its figure and cause: the common clock branch of each macro's launching and
capture registers, the ECO's 50 ps between estimate and route, and the cell count.

## RTL freeze

The RTL is frozen as of run r07. The die is 2,131.68 x 1,530.90 um (3.263 mm2), with a
core of 2,111.52 x 1,508.22 um that a starting utilization of 56% gives for the frozen
netlist with its scan flip-flops. The flow keeps that outline (`CORE_WIDTH`,
`CORE_HEIGHT`), and `scripts/check_floorplan.py` holds the die to it. A later RTL change
needs a reason from a report, a review or a failing test. One has been made since: the
memory-test read data is registered in each band before it crosses the middle macro
row, because sign-off's electrical check on run r10 found its multiplexer's nets over
the slew limit (`runs/r11_memory_test_crossing.rst`). Its 131 flip-flops take the
starting utilization to 56.2%.

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, slow corner | 8.51 ns | met, setup WNS +0.106 ns (sign-off, func) | r15, 1c1390a |
| Hold, every corner | no violation | met, hold WNS +0.084 ns (sign-off, fast corner) | r15, 1c1390a |
| Sustained throughput | at most 250 clocks per block position at four columns | 238.24 | `+test=workload` in r15's sign-off |
| Frame and pyramid | within 33.3 ms | 30.85 ms (3,624,901 clocks at 8.51 ns), every beat as the model's | `make frame` in r15, RTL of 1b7fc99 |
| Placed standard cells | about 34,000, corrected to about 60,000 at `COLUMNS = 4` (specification, Size) | 62,299, fill excluded | r15 |
| Starting utilization, outline | 56%, 1.4:1 | 56.2%, die 2,131.68 x 1,530.90 um | r15 |
| Scan | 16 chains of at most 500 | 16 chains of 495 to 497; shift passes on r15's final netlist | r15 |
| Register skew, slow corner | at most 0.5 ns | 0.455 ns on the final extraction | r15 |
| SRAM clock advance | 0.3 to 0.6 ns at the slow corner | 0.396 to 0.529 ns against the capture registers; 0.283 to 0.547 ns against the launching registers (reported) | r15 |
| Clock slew | 150 ps at the typical corner | 96.2 ps worst, no pin over (sign-off) | r15 |
| Global-route overflow | none | 0 on every layer | r15 |
| Detailed route | no violation | 0 router violations; DRC and LVS pass (590 PDK rules, extra rules off; LVS on 364,465 instances); 0 antenna nets | r15 |
| Power | | 50.85 mW on the sustained workload, typical corner (sign-off) | r15 |
| Static IR drop | 3% per rail | 0.104% (VSS, 1.24 mV) (worst rail, sign-off) | r15 |
| Register-file read-port nets | at most 250 um | 0 over, longest 223.69 um | r15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; every project check passes on the same database | r15 |

Closed: the specification and interface, the reference model, the full RTL at
`COLUMNS = 4`, the testbench (eleven runs that compare every output beat with the model,
all passing, with 99% line and branch coverage and the mutation thresholds met), the
constraints by mode, the flow from synthesis to GDS, the hand-off views and their
read-back check, setup and hold, the slew, capacitance, clock-slew and antenna limits,
the register skew, every SRAM clock advance against its capture registers, the
read-port net lengths and the capture registers at their pins.
Open: the common clock branch of each macro's launching and capture registers, the
ECO's 50 ps between estimate and route (missed in its second round), and the
specification's cell count.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, micro-architecture, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module a file; `hog_pkg.sv` holds `COLUMNS` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | top-level testbench `hog_tb.sv`, unit testbenches in `tb/unit/`, four-state check |
| `tests/` | model self-test; `tests/cases/` holds the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | project checks: floorplan and scan targets, scan shift, read-port nets, clock report, four-state reset simulation; CI and sign-off drivers |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow uses OpenROAD-flow-scripts and OpenROAD, Yosys, Verilator, Icarus Verilog and
KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. Sign-off is the installed
`signoff` command, which the project needs and configures in `signoff/hog.toml`; the
project writes no check of its own that the command makes.

## Building and testing

`build/` may be a link to a scratch folder; the Makefile creates it when it is missing.
Each stage runs again only when the content of its inputs changes, and each saves its
database in `build/flow/`.

    make synth          # ORFS synthesis
    make place          # floorplan, scan swap, grid, global placement and scan stitching, repair
    make cts            # clock tree with the SRAM clock advance, setup and hold repair
    make groute         # global route, repair on its parasitics, antenna repair
    make route          # fill cells and detailed route
    make final          # closing ECO on extracted parasitics and a new detailed route, final.odb
    make gds views      # GDS stream and the hand-off views in build/views
    make views-check    # every view read back by OpenROAD, OpenSTA or KLayout
    make signoff        # all of the above, the project's checks and sign-off
                        # (run r15 at 11 threads: 73 min to the routed extraction,
                        # 89 min for the ECO, 6 min for the views and their check, 41 min for sign-off)
    make frame          # full frame and its pyramid against the model, outside sign-off

The project checks that `make signoff` runs after the flow are `make clock-report`
(insertion delay and skew of every clock sink at both corners, and the SRAM clock
advance), `make check-rf-nets` (routed length of every register-file read-port net),
`make scan-shift` (shift through all 16 chains of the final netlist on Verilator and
Icarus), `make stage-counts` (cells and area at each stage), `make crossing-nets` (nets
that cross the middle macro row, by gap), a comparison of the IR-drop feed points in
`signoff/hog.power.toml` with those that `scripts/power_sources.py` writes from the
grid, `make views-check` (every hand-off view read back by the tool that a chip team
would use, with each Liberty view's arcs compared with the block at its corner),
`tests/views_check_bad.sh`, which shows that check rejecting eight broken views, and
`tests/gds_check_bad.sh`, which shows the GDS stream check rejecting a DEF with a missing
via and a stream log with a missing LEF.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model self-test, checks that the committed vectors are what the generator
writes, runs `signoff run signoff/hog.toml --only lock,design,bench,coverage,mutants`,
the unit testbenches, the four-state reset simulation, the flow through detailed
placement, the floorplan and scan check (and the same check on a bad input, which must
fail), the early sign-off run, the scan shift check on the placed netlist, and the scan,
read-port, memory-test latency and pin-table checks and the ECO's limit report on inputs
that they must reject. Its last line counts the passed
and failed steps.
