# Benue-HOG

Benue-HOG is the HOG feature and linear-SVM window scoring engine of a rear-camera
pedestrian-detection SoC. It takes 960 x 540 luma frames from the DMA, builds an image
pyramid at a step of the square root of two, computes HOG descriptors on every level
and scores every 64 x 128 window with a linear SVM, reporting the windows that clear a
programmed threshold. The block `hog` (top module `hog_engine`) is hardened flat in
IHP SG13G2 at 117.5 MHz with seven SRAM macros.

![Final layout, run r24](runs/r24_final.png)

Runs are listed in `runs/runs.rst`; each run record names the commit that was run.

Release 1.3 (`doc/release_notes.rst`) comes from run r24 (`runs/r24_release_run.rst`): one
`make signoff NUM_CORES=11` in a fresh clone of commit a14170c with an empty build folder,
from synthesis to sign-off without a stop (2 h 4 min). It ended with every project check
passing (`12 passed, 0 failed`) and `SIGNOFF PASS hog: 28 passed`, and `signoff run
signoff/hog.toml --release` at commit e7bece0, on the same database and with the twelve
bench runs of this release, ended in `SIGNOFF PASS hog: 29 passed`. Release 1.3 mends two
defects of release 1.2's RTL: a reset no longer loses a configuration packet whose beats
were all taken, and `bist_dout` is 0 from the first edge of the reset. Setup is met at the
slow corner (+0.235 ns), hold at every corner (+0.100 ns at the fast corner), and no pin
is over a slew, capacitance, clock-slew or antenna limit. The clock tree uses buf_16 with
a buffer at least every 200 um, and the tree stage cuts the register leaf nets that reach
across an SRAM, so the mean clock arrival at the port registers is 3.008 ns. The clock
slew (94.2 ps) is met with 4 buffers that the ECO put on one leaf net of the P0/P1 branch,
where the branch stage grouped registers that spread over 741 um (x plus y). Each group of
SRAMs has a clock branch of its own, which carries the macros' clocks, their capture
registers and their functional launching registers (`flow/branches.tcl`). The register
skew is 0.448 ns, and every SRAM clock leads its capture registers by 0.411 to 0.501 ns
and the mean of the registers that launch into it by 0.390 to 0.577 ns. The longest
register-file read-port net is 215.06 um. `signoff/pending` lists the items that stay
open, each with its figure and cause. No script or patch of an earlier ECO or metal change
is tied to an earlier layout: the closing ECO is the flow's `make final` stage, and it ran
on this layout as on run r23's.

Release 1.2 came from run r23 (`runs/r23_release_run.rst`), on the RTL before the repair,
with the same flow; its ECO needed no clock-slew buffer, and it ran a third round for a
register-file read-port net that its second round's route left at 319.60 um. Run r21
(`runs/r21_faster_tree.rst`) ran the same tree one commit earlier and stopped the ECO
after two rounds with that net over 250 um; run r20 (`runs/r20_wide_leaves.rst`)
tried a first version of the tree, which cut every wide leaf net, and was stopped in the
ECO. Release 1.1 came from run r19 (`runs/r19_release_run.rst`), with a slower tree
(3.889 ns mean arrival) and 20 clock-slew buffers from the ECO.

Release 1.0 came from run r16, before the branches. Run r17 built them first and failed
sign-off on a net and a cell of one name and on one capacitance pin, and run r18 passed
with both fixed but was not unbroken (`runs/r17_clock_branches.rst`,
`runs/r18_branch_signoff.rst`).

## RTL freeze

The RTL is frozen as of run r07. The die is 2,131.68 x 1,530.90 um (3.263 mm2), with a
core of 2,111.52 x 1,508.22 um that a starting utilization of 56% gives for the frozen
netlist with its scan flip-flops. The flow keeps that outline (`CORE_WIDTH`,
`CORE_HEIGHT`), and `scripts/check_floorplan.py` holds the die to it. A later RTL change
needs a reason from a report, a review or a failing test. Two have been made since.
The memory-test read data is registered in each band before it crosses the middle macro
row, because sign-off's electrical check on run r10 found its multiplexer's nets over
the slew limit (`runs/r11_memory_test_crossing.rst`); its 131 flip-flops took the
starting utilization to 56.2%. For release 1.3 the input stage takes a packet's first
beat only when it can decode it on the next edge (memory-test entry aside), so a reset
no longer loses a packet whose beats were all taken, and `bist_dout` is reset with the
other outputs; the `resetkeep` run fails on the RTL before the change. The starting
utilization is now 56.3% (floorplan log of run r24).

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, slow corner | 8.51 ns | met, setup WNS +0.235 ns (sign-off, func) | r24, a14170c |
| Hold, every corner | no violation | met, hold WNS +0.100 ns (sign-off, fast corner) | r24, a14170c |
| Sustained throughput | at most 250 clocks per block position at four columns | 238.24 | `+test=workload` in r24's sign-off |
| Frame and pyramid | within 33.3 ms | 30.85 ms (3,624,914 clocks at 8.51 ns), every beat as the model's | `make frame` at eb9a338 (RTL of a14170c) |
| Placed standard cells | about 34,000, corrected to about 60,000 at `COLUMNS = 4` (specification, Size) | 61,338, fill excluded | r24 |
| Starting utilization, outline | 56%, 1.4:1 | 56.3%, die 2,131.68 x 1,530.90 um | r24 |
| Scan | 16 chains of at most 500 | 16 chains of 495 to 497; shift passes on r24's final netlist | r24 |
| Register skew, slow corner | at most 0.5 ns | 0.448 ns on the final extraction | r24 |
| Insertion delay, slow corner | about 3 ns | 3.008 ns mean arrival at the port registers (sign-off), 3.158 ns over every register with the 5% derate (clock report) | r24 |
| SRAM clock advance | 0.3 to 0.6 ns at the slow corner, each macro on one branch with its input and capture registers | 0.411 to 0.501 ns against the capture registers; 0.390 to 0.577 ns against the mean of the launching registers; every macro on a branch of its own | r24 |
| Clock slew | 150 ps at the typical corner, met by the tree's own leaf buffers | 94.2 ps worst, no pin over (sign-off), but with 4 slew buffers from the ECO on one branch leaf net: not met by the tree alone (`clock-slew-leaves`) | r24 |
| Global-route overflow | none | 0 on every layer | r24 |
| Detailed route | no violation | 0 router violations; DRC and LVS pass (590 PDK rules, extra rules off; LVS on 363,299 instances); 0 antenna nets | r24 |
| Power | | 53.79 mW on the sustained workload, typical corner (sign-off) | r24 |
| Static IR drop | 3% per rail | 0.128% (VSS, 1.54 mV) (worst rail, sign-off) | r24 |
| Register-file read-port nets | at most 250 um | 0 over, longest 215.06 um | r24 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; every project check passes on the same database | r24, a14170c |

Closed: the specification and interface, the reference model, the full RTL at
`COLUMNS = 4`, the testbench (twelve runs that compare every output beat with the model,
all passing, with 99% line and branch coverage and the mutation thresholds met), the
constraints by mode, the flow from synthesis to GDS, the hand-off views and their
read-back check, setup and hold, the slew, capacitance, clock-slew and antenna limits,
the register skew, the insertion delay, every SRAM clock advance against its capture
registers, each macro's clock branch, the read-port net lengths and the capture
registers at their pins. Every SRAM clock advance against the registers that launch
into the macro is in the band, as measured and reported (the clock report judges the
capture registers only).
Open: the ECO's 50 ps between estimate and route (missed in the first of run r24's three
rounds, by 137 ps in setup and 67 ps in fast-corner hold), the clock slew met by the
tree's own leaf buffers (run r24's ECO added 4 on one branch leaf net) and the
specification's cell count (61,338 placed against about 60,000). All three are in
`signoff/pending` with their attempts and causes.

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
                        # (run r24 at 11 threads: 48 min to the routed extraction,
                        # 46 min for the ECO, 3 min for the views and their check,
                        # 5 min for the project checks, 22 min for sign-off)
    make frame          # full frame and its pyramid against the model, outside sign-off

The project checks that `make signoff` runs after the flow are `make clock-report`
(insertion delay and skew of every clock sink at both corners, the SRAM clock advance
and each macro's clock branch), `make check-rf-nets` (routed length of every register-file read-port net),
`make scan-shift` (shift through all 16 chains of the final netlist on Verilator and
Icarus), `make stage-counts` (cells and area at each stage), `make crossing-nets` (nets
that cross the middle macro row, by gap), a comparison of the IR-drop feed points in
`signoff/hog.power.toml` with those that `scripts/power_sources.py` writes from the
grid, `make views-check` (every hand-off view read back by the tool that a chip team
would use, with each Liberty view's arcs compared with the block at its corner),
`tests/views_check_bad.sh`, which shows that check rejecting eight broken views, and
`tests/gds_check_bad.sh`, which shows the GDS stream check rejecting a DEF with a missing
via and a stream log with a missing LEF. `make launch-report`, outside `make signoff`,
lists the registers that launch into each SRAM, by unit and by the number of macros
each one reaches, and `make branch-picture` draws the SRAM clock branches of the final
database into `build/flow/branches.png`.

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
