# Benue-HOG

Benue-HOG is the HOG feature and linear-SVM window scoring engine of a rear-camera
pedestrian-detection SoC. It takes 960 x 540 luma frames from the DMA, builds an image
pyramid at a step of the square root of two, computes HOG descriptors on every level
and scores every 64 x 128 window with a linear SVM, reporting the windows that clear a
programmed threshold. The block `hog` (top module `hog_engine`) is hardened flat in
IHP SG13G2 at 117.5 MHz with seven SRAM macros.

![Final layout, run r25](runs/r25_final.png)

Runs are listed in `runs/runs.rst`; each run record names the commit that was run.

Release 1.4 (`doc/release_notes.rst`) comes from run r25 (`runs/r25_release_run.rst`), on
release 1.3's RTL. It puts an antenna diode beside every SRAM input and every gate that an
SRAM output drives, because the GDS of release 1.3 broke the Metal4 antenna ratio on three
SRAM input nets once the metal inside the macros is counted, and `make check-antennas`
now judges the final GDS with a stricter copy of the PDK's antenna deck. Run r25 ran its
stages in one clone and build folder over several commits, because the closing ECO's
second round stopped five times on an inconsistent parasitics state (EST-0104) before the
ECO was changed; no commit after the routing stages changed their inputs. `make signoff
NUM_CORES=11` then ended with every project check passing (`14 passed, 0 failed`) and `SIGNOFF PASS
hog: 28 passed`, and `signoff run signoff/hog.toml --release` on the same database
ended in `SIGNOFF PASS hog: 29 passed`. Setup is met at the slow corner (+0.206 ns), hold at every
corner (+0.042 ns at the fast corner), and no pin is over a slew, capacitance or clock-slew
limit. In the GDS, SRAMs included, the strict antenna check passes: no gate is over 220, and 6 gates inside P0 and W stand at 206.1 to 212.2 against 200 (Metal3 and Metal4) (`make check-antennas`). The clock tree uses buf_16 with a buffer at least every 200 um, and the
tree stage cuts the register leaf nets that reach across an SRAM, so the mean clock
arrival at the port registers is 2.734 ns. The clock slew (95.3 ps) is met with 4
buffers that the ECO put on one leaf net of the P0/P1 branch, where the branch stage
grouped registers that spread over 741 um (x plus y). Each group of SRAMs has a clock
branch of its own, which carries the macros' clocks, their capture registers and their
functional launching registers (`flow/branches.tcl`). The register skew is 0.449 ns, and
every SRAM clock leads its capture registers by 0.425 to 0.506 ns and the mean of the registers that
launch into it by 0.462 to 0.589 ns. The longest register-file read-port net is 216.02 um.
`signoff/pending` lists the items that stay open, each with its figure and cause. No
script or patch of an earlier ECO or metal change is tied to an earlier layout: the
closing ECO is the flow's `make final` stage.

Release 1.3 came from run r24 (`runs/r24_release_run.rst`), one unbroken `make signoff`
at commit a14170c, on the same RTL without the SRAM diodes; its GDS has the three antenna
breaks above. Release 1.2 came from run r23 (`runs/r23_release_run.rst`), on the RTL before the repair,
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
| Clock, slow corner | 8.51 ns | met, setup WNS +0.206 ns (sign-off, func) | r25, 9063985 |
| Hold, every corner | no violation | met, hold WNS +0.042 ns (sign-off, fast corner) | r25, 9063985 |
| Sustained throughput | at most 250 clocks per block position at four columns | 238.24 | `+test=workload` in r25's sign-off |
| Frame and pyramid | within 33.3 ms | 30.85 ms (3,624,914 clocks at 8.51 ns), every beat as the model's | `make frame` at eb9a338 (RTL of a14170c) |
| Placed standard cells | about 34,000, corrected to about 60,000 at `COLUMNS = 4` (specification, Size) | 62,890, fill excluded, of which 2,220 antenna diodes | r25 |
| Starting utilization, outline | 56%, 1.4:1 | 56.3%, die 2,131.68 x 1,530.90 um | r25 |
| Scan | 16 chains of at most 500 | 16 chains of 495 to 497; shift passes on r25's final netlist | r25 |
| Register skew, slow corner | at most 0.5 ns | 0.449 ns on the final extraction | r25 |
| Insertion delay, slow corner | about 3 ns | 2.734 ns mean arrival at the port registers (sign-off), 2.871 ns over every register with the 5% derate (clock report) | r25 |
| SRAM clock advance | 0.3 to 0.6 ns at the slow corner, each macro on one branch with its input and capture registers | 0.425 to 0.506 ns against the capture registers; 0.462 to 0.589 ns against the mean of the launching registers; every macro on a branch of its own | r25 |
| Clock slew | 150 ps at the typical corner, met by the tree's own leaf buffers | 95.3 ps worst, no pin over (sign-off), but with 4 slew buffers from the ECO on one branch leaf net: not met by the tree alone (`clock-slew-leaves`) | r25 |
| Global-route overflow | none | 0 on every layer | r25 |
| Detailed route | no violation | 0 router violations; DRC and LVS pass (590 PDK rules, extra rules off; LVS on 363,122 instances); 0 antenna nets (OpenROAD) | r25 |
| Antennas in the GDS, SRAMs included | the PDK's ratio of 200 (a ratio up to 220 may stand with the strict deck) | 0 gates over 220; 6 gates inside P0 and W at 206.1 to 212.2 against 200, on Metal3 and Metal4 (`make check-antennas`) | r25 |
| Power | | 53.69 mW on the sustained workload, typical corner (sign-off) | r25 |
| Static IR drop | 3% per rail | 0.211% (VSS, 2.53 mV) (worst rail, sign-off) | r25 |
| Register-file read-port nets | at most 250 um | 0 over, longest 216.02 um | r25 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; every project check passes on the same database | r25, 9063985 |

Closed: the specification and interface, the reference model, the full RTL at
`COLUMNS = 4`, the testbench (twelve runs that compare every output beat with the model,
all passing, with 99% line and branch coverage and the mutation thresholds met), the
constraints by mode, the flow from synthesis to GDS, the hand-off views and their
read-back check, setup and hold, the slew, capacitance, clock-slew and antenna limits
(the GDS's antenna ratios included, with the SRAMs),
the register skew, the insertion delay, every SRAM clock advance against its capture
registers, each macro's clock branch, the read-port net lengths and the capture
registers at their pins. Every SRAM clock advance against the registers that launch
into the macro is in the band, as measured and reported (the clock report judges the
capture registers only).
Open: the ECO's 50 ps between estimate and route (missed in both of run r25's rounds, by
56 and 58 ps in fast-corner hold), the clock slew met by the tree's own leaf buffers (run
r25's ECO added 4 on one branch leaf net, as run r24's did) and the specification's cell
count (62,890 placed against about 60,000, 2,220 of them antenna diodes). All three are in
`signoff/pending` with their attempts and causes. Run r25 was not one unbroken `make
signoff` from an empty folder (`runs/r25_release_run.rst`).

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
| `scripts/` | project checks: floorplan and scan targets, scan shift, read-port nets, clock report, GDS antenna ratios, four-state reset simulation; CI and sign-off drivers |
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
    make groute         # global route, repair on its parasitics, SRAM pin diodes, antenna repair
    make route          # fill cells and detailed route
    make final          # closing ECO on extracted parasitics and a new detailed route, final.odb
    make gds views      # GDS stream and the hand-off views in build/views
    make views-check    # every view read back by OpenROAD, OpenSTA or KLayout
    make signoff        # all of the above, the project's checks and sign-off
                        # (run r25 at 11 threads: 48 min to the routed extraction,
                        # 47 min for the ECO's two sessions, 3 min for the views and
                        # their check, 23 min for the project checks, 25 min for sign-off)
    make frame          # full frame and its pyramid against the model, outside sign-off

The project checks that `make signoff` runs after the flow are `make clock-report`
(insertion delay and skew of every clock sink at both corners, the SRAM clock advance
and each macro's clock branch), `make check-rf-nets` (routed length of every register-file read-port net),
`make check-antennas` (antenna ratios of the final GDS, SRAMs included, by a copy of the
PDK's antenna deck that counts a diode or driver only from the metal that joins it, and
`tests/antenna_strict_bad.sh`, which shows it rejecting a gate at a ratio of 400),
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
read-port, memory-test latency, pin-table and antenna checks and the ECO's limit report
on inputs that they must reject. Its last line counts the passed
and failed steps.
