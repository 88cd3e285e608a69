# Benue-HOG

Benue-HOG is the HOG feature and linear-SVM window scoring engine of a rear-camera
pedestrian-detection SoC. It takes 960 x 540 luma frames from the DMA, builds an image
pyramid at a step of the square root of two, computes HOG descriptors on every level
and scores every 64 x 128 window with a linear SVM, reporting the windows that clear a
programmed threshold. The block `hog` (top module `hog_engine`) is hardened flat in
IHP SG13G2 at 117.5 MHz with seven SRAM macros.

![Final layout, run r10](doc/hog_layout.png)

Runs are listed in `runs/runs.rst`; each run is that of the commit that adds its record.

The block runs from RTL to GDS and through every sign-off check (run r10). Setup and
hold are met in both modes at every corner, and DRC, LVS, IR drop and the gate-level
simulations pass. It is not signed off: slew and capacitance limits are exceeded on 40 and
20 pins. The closure run r11 rebuilt the block with the memory-test read data registered
before it crosses the middle row, capture registers fixed at their SRAM pins and an ECO
that reroutes only what it changes; it reached the routed database and the ECO's first
round, has not been through sign-off, and its detailed route left setup 2.39 ns short on
nets that cross the middle row (`runs/r11_closure_run.rst`). The figures below are run
r10's. `signoff/pending` lists every open item with its figure and cause.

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
| Clock, slow corner | 8.51 ns | met, setup WNS +0.269 ns (sign-off) | r10 |
| Hold, every corner | no violation | met, hold WNS +0.066 ns (sign-off, worst corner) | r10 |
| Sustained throughput | at most 250 clocks per block position at four columns | 238.24 | `+test=workload`, r09 sign-off run |
| Frame and pyramid | within 33.3 ms | 30.85 ms | `make frame`, 8ffb5fd |
| Placed standard cells | about 34,000, corrected to about 60,000 at `COLUMNS = 4` (specification, Size) | 60,736, fill excluded | r10 |
| Starting utilization, outline | 56%, 1.4:1 | 56.0%, die 2,131.68 x 1,530.90 um | r07 |
| Scan | 16 chains of at most 500 | 16 chains of 487 to 489; shift passes on the final netlist | r10 |
| SRAM clock advance | 0.3 to 0.6 ns at the slow corner | 0.41 to 0.64 ns (W macro 0.637 ns) on extracted parasitics | r10 |
| Global-route overflow | none | 0 on every layer | r07 |
| Detailed route | no violation | 0 router violations, 0 antenna violations, 0 DRC markers (main rules) | r10 |
| Power | | 47.27 mW on the sustained workload, typical corner | r10 |
| Static IR drop | 3% per rail | 0.13% (worst rail) | r10 |
| Register-file read-port nets | at most 250 um | 8 of 6,484 over, longest 300 um | r10 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (electrical) | r10 |

Closed: the specification and interface, the reference model, the full RTL at
`COLUMNS = 4`, the testbench (eleven runs that compare every output beat with the model,
all passing, with 99% line and branch coverage and the mutant bars met), the
constraints by mode, the flow from synthesis to GDS and the hand-off views, and timing
in both modes. Open: the slew and capacitance misses after the closing ECO, the W
macro's clock advance, the register-file read-port nets over 250 um, and the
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
