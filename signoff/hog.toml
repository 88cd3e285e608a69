# Benue-HOG flat block, as implemented

include = ["signoff/hog.limits.toml", "signoff/hog.power.toml"]
design = "design.json"

# Every tool's time-out doubled: the gate-level workload run took 14 minutes of its 20 on an idle
# machine (sign-off of run r12) and ran out of time in run r13's sign-off, with an ECO beside it.
patience = 2

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The kit's extra DRC rules are left out, as at a release over 10,000 cells. On this die they ran for
# over an hour in run r08, and what they found there (minimum area on Metal2 to Metal4) the router
# check reports as well.
[decks]
extra_rules = false

# Modes: function with scan off, scan shift with the reset synchronizer bypassed
[[mode]]
name = "func"
sdc = ["constraints/hog_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hog_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after global placement; scan_in drives nothing and scan_out is tied low in the RTL"

# Record bits that the interface holds at 0
[[allow]]
what = "constant_output"
names = ["det_tdata[15]", "det_tdata[19]", "det_tdata[20]", "det_tdata[21]", "det_tdata[22]", "det_tdata[23]", "det_tdata[24]", "det_tdata[25]", "det_tdata[26]", "det_tdata[27]", "det_tdata[28]", "det_tdata[29]", "det_tdata[30]", "det_tdata[31]", "det_tdata[60]", "det_tdata[61]", "det_tdata[62]"]
reason = "reserved bits of the detection and end-of-level records are 0 by the interface, and bit 15 is the top bit of wy, which is at most 113 since a level has at most 1,039 rows (interface, Pixel format)"

# Registers that synthesis removed
[[retimed]]
registers = ["u_cell_accumulator.job_weight[0]", "u_cell_accumulator.row_weight[0]", "u_gradient.u_cordic.last_z[3]", "u_gradient.u_cordic.last_z[2]", "u_gradient.u_cordic.last_z[1]", "u_gradient.u_cordic.last_z[0]", "u_gradient.cordic_angle[3]", "u_gradient.cordic_angle[2]", "u_gradient.cordic_angle[1]", "u_gradient.cordic_angle[0]", "u_gradient.u_cordic.gen_rotation[8].previous_z[0]", "u_gradient.u_cordic.gen_rotation[7].previous_z[0]", "u_gradient.u_cordic.gen_rotation[6].previous_z[0]", "u_gradient.u_cordic.gen_rotation[5].previous_z[0]", "u_gradient.u_cordic.gen_rotation[4].previous_z[2]", "u_gradient.u_cordic.gen_rotation[3].previous_z[2]", "u_gradient.u_cordic.gen_rotation[2].previous_z[6]"]
reason = "synthesis removed these register bits, which hold a constant or are never read; the registers that they feed rest on the random runs"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the SoC, asserted and released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives every register's reset directly"
