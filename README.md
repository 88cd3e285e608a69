# Benue-HOG

Benue-HOG is the HOG feature and linear-SVM window scoring engine of a rear-camera
pedestrian-detection SoC. It takes 960 x 540 luma frames from the DMA, builds an image
pyramid at a step of the square root of two, computes HOG descriptors on every level
and scores every 64 x 128 window with a linear SVM, reporting the windows that clear a
programmed threshold. The block `hog` (top module `hog_engine`) is hardened flat in
IHP SG13G2 at 117.5 MHz with seven SRAM macros.

![Final layout, run r10](doc/hog_layout.png)

Runs are listed in `runs/runs.rst`; each run is that of the commit that adds its record.

The block runs from RTL to GDS and through every sign-off check. It is not signed off.
The closure run r12 rebuilt it with wire estimates fitted to the extraction, buffers in
the gaps of the middle macro row and an ECO that balances the register skew on the
extraction (`runs/r12_closure_run.rst`). Sign-off of its database after the first ECO
round passed DRC, LVS, IR drop, power, the gate-level simulations and every other
check but these: setup is 0.418 ns short on one path at the slow corner, one net breaks
an antenna rule, 43 register clock pins are over the typical corner's clock slew limit,
and 6 slew and 2 capacitance pins are over their limits. The ECO's second round was
stopped in its detailed route after 58 minutes in one guide-tile iteration, and no
database of that round exists. The figures below name their run; `signoff/pending` lists every open item with its figure and cause.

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
| Clock, slow corner | 8.51 ns | missed, setup WNS -0.418 ns on 3 of 17,343 endpoints (sign-off) | r12 after the first ECO round, 844c47f |
| Hold, every corner | no violation | met, hold WNS +0.070 ns (sign-off, fast corner) | r12 after the first ECO round, 844c47f |
| Sustained throughput | at most 250 clocks per block position at four columns | 238.24 | `+test=workload`, r09 sign-off run |
| Frame and pyramid | within 33.3 ms | 30.85 ms | `make frame`, 8ffb5fd |
| Placed standard cells | about 34,000, corrected to about 60,000 at `COLUMNS = 4` (specification, Size) | 61,971, fill excluded | r12 after the first ECO round |
| Starting utilization, outline | 56%, 1.4:1 | 56.2%, die 2,131.68 x 1,530.90 um | r12 |
| Scan | 16 chains of at most 500 | 16 chains of 495 to 497; shift passes on the netlist of r12 after the first ECO round | r12 |
| Register skew, slow corner | at most 0.5 ns | 0.430 ns on the flow's extraction | r12 after the first ECO round |
| SRAM clock advance | 0.3 to 0.6 ns at the slow corner | 0.373 to 0.481 ns on the flow's extraction | r12 after the first ECO round |
| Global-route overflow | none | 0 on every layer | r12 |
| Detailed route | no violation | 0 router violations, DRC and LVS pass; 1 net over the antenna ratio (sign-off) | r12 after the first ECO round |
| Power | | 50.37 mW on the sustained workload, typical corner (sign-off) | r12 after the first ECO round |
| Static IR drop | 3% per rail | 0.10% (worst rail, sign-off) | r12 after the first ECO round |
| Register-file read-port nets | at most 250 um | 1 of 6,582 over, 251.46 um | r12 after the first ECO round |
| Sign-off | SIGNOFF PASS | not signed off: setup, antenna, 6 slew and 2 capacitance pins, 43 clock-pin slews | r12 after the first ECO round |

Closed: the specification and interface, the reference model, the full RTL at
`COLUMNS = 4`, the testbench (eleven runs that compare every output beat with the model,
all passing, with 99% line and branch coverage and the mutant bars met), the
constraints by mode, the flow from synthesis to GDS, the hand-off views and their
read-back check, the register skew and the SRAM clock advance on the flow's extraction,
and the capture registers at their pins. Open: one setup path, one antenna net, the
slew and capacitance pins and the clock-pin slews above, one read-port net 1.46 um over
its limit, the common clock branch of each macro's input and capture registers, and the
specification's cell count.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, micro-architecture, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; `hog_pkg.sv` holds `COLUMNS` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | top-level testbench `hog_tb.sv`, unit testbenches in `tb/unit/`, four-state check |
| `tests/` | model self-test; `tests/cases/` holds the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | own checks: floorplan and scan targets, scan shift, read-port nets, clock report, four-state reset simulation; CI and sign-off drivers |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow uses OpenROAD-flow-scripts and OpenROAD, Yosys, Verilator, Icarus Verilog and
KLayout, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Sign-off is the installed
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
    make signoff        # all of the above from a clean checkout, the own checks and signoff
                        # (2 h 49 min at eight threads from a clean clone, run r09)
    make frame          # full frame and its pyramid against the model, outside sign-off

The own checks that `make signoff` runs after the flow are `make clock-report`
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
read-port, memory-test latency and pin-table checks on inputs that they must reject. Its last line counts the passed
and failed steps.
