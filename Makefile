# Benue-HOG block build. A stage runs again when the hashes in its .sum file change, never on file dates.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
NUM_CORES ?= 8
include flow/config.mk
include $(PLATFORM_DIR)/config.mk
export PLATFORM_DIR
export QT_QPA_PLATFORM = offscreen

BUILD = build
FLOW = $(BUILD)/flow
SUMS = $(FLOW)/sums
LOGS = $(FLOW)/logs
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
# The SDC files that the flow reads, through constraints/hog_flow.sdc
CONSTRAINTS = constraints/hog_flow.sdc constraints/hog_func.sdc constraints/hog_board.sdc
OPEN_FILES = flow/libraries.tcl flow/constraints.tcl flow/wire_rc.tcl flow/config.mk $(CONSTRAINTS)

.PHONY: all ci frame tcl synth floorplan scan grid global place congestion cts groute route final clock-report \
  check-floorplan early check-rf-nets check-antennas scan-shift crossing-nets stage-counts launch-report branch-picture power-sources signoff FORCE

all: place check-floorplan early

# Continuous integration: sources and bench, the flow through placement, the floorplan and constraint checks
ci:
	scripts/ci.sh

# Full frame and its pyramid against the model, outside sign-off
FRAME = $(BUILD)/frame
SRAM_MODELS = $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)

frame: | $(BUILD)
	python3 model/gen_vectors.py --out $(FRAME)/cases frame
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module hog_tb \
	  --Mdir $(FRAME)/obj -o hog_tb tb/models/sg13g2_slgcp_1.sv $(SRAM_MODELS) $(RTL_FILES) tb/hog_tb.sv > $(FRAME)/build.log
	$(FRAME)/obj/hog_tb +test=frame +cases=$(FRAME)/cases +period_ns=8.51 | tee $(FRAME)/run.log | grep -E "FIGURE|SUMMARY|ERROR|BENCH"

# $(call sum,FILES): rewrite the target only when the hashes of FILES differ from its content
define sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD):
	mkdir -p $$(readlink -m $(BUILD))

# Synthesis
synth: $(FLOW)/synth.v

ORFS_RESULTS = $(CURDIR)/$(FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

# Synthesis reads only the function mode's period from the constraints.
$(SUMS)/synth.sum: FORCE | $(BUILD)
	$(call sum,$(patsubst $(CURDIR)/%,%,$(RTL_FILES)) flow/config.mk constraints/hog_func.sdc)

$(FLOW)/synth.v: $(SUMS)/synth.sum
	@mkdir -p $(LOGS)
	scripts/timed.sh $(LOGS)/stage_times.log synth $(NUM_CORES) env TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW)/orfs \
	  NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" do-yosys-canonicalize do-yosys 2>&1 | tee $(LOGS)/synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E " cells$$|Chip area" $(FLOW)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt

# Floorplan, scan swap and power grid
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
grid: $(FLOW)/grid.odb

$(SUMS)/floorplan.sum: $(SUMS)/synth.sum FORCE
	$(call sum,$< flow/floorplan.tcl flow/ties.tcl $(OPEN_FILES))

$(FLOW)/floorplan.odb: $(SUMS)/floorplan.sum | $(FLOW)/synth.v
	scripts/timed.sh $(LOGS)/stage_times.log floorplan $(NUM_CORES) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(SUMS)/scan.sum: $(SUMS)/floorplan.sum FORCE
	$(call sum,$< flow/scan.tcl $(OPEN_FILES))

$(FLOW)/scan.odb: $(SUMS)/scan.sum | $(FLOW)/floorplan.odb
	scripts/timed.sh $(LOGS)/stage_times.log scan $(NUM_CORES) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(SUMS)/grid.sum: $(SUMS)/scan.sum FORCE
	$(call sum,$< flow/grid.tcl $(OPEN_FILES))

$(FLOW)/grid.odb: $(SUMS)/grid.sum | $(FLOW)/scan.odb
	scripts/timed.sh $(LOGS)/stage_times.log grid $(NUM_CORES) $(OPENROAD) flow/grid.tcl 2>&1 | tee $(LOGS)/grid.log

# Placement
global: $(FLOW)/global.odb
place: $(FLOW)/placed.odb

$(SUMS)/global.sum: $(SUMS)/grid.sum FORCE
	$(call sum,$< flow/global.tcl flow/preplace.tcl flow/ties.tcl $(OPEN_FILES))

$(FLOW)/global.odb: $(SUMS)/global.sum | $(FLOW)/grid.odb
	scripts/timed.sh $(LOGS)/stage_times.log global $(NUM_CORES) $(OPENROAD) flow/global.tcl 2>&1 | tee $(LOGS)/global.log

$(SUMS)/placed.sum: $(SUMS)/global.sum FORCE
	$(call sum,$< flow/place.tcl flow/read_nets.tcl flow/crossings.tcl $(OPEN_FILES))

$(FLOW)/placed.odb: $(SUMS)/placed.sum | $(FLOW)/global.odb
	scripts/timed.sh $(LOGS)/stage_times.log place $(NUM_CORES) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Global-route overflow of the placed design
congestion: $(FLOW)/congestion.odb

$(SUMS)/congestion.sum: $(SUMS)/placed.sum FORCE
	$(call sum,$< flow/congestion.tcl $(OPEN_FILES))

$(FLOW)/congestion.odb: $(SUMS)/congestion.sum | $(FLOW)/placed.odb
	scripts/timed.sh $(LOGS)/stage_times.log congestion $(NUM_CORES) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log

# Clock tree, global route, detailed route and the closing ECO
cts: $(FLOW)/cts.odb
groute: $(FLOW)/groute.odb
route: $(FLOW)/routed.odb
final: $(FLOW)/final.odb

$(SUMS)/cts.sum: $(SUMS)/placed.sum FORCE
	$(call sum,$< flow/cts.tcl flow/branches.tcl $(OPEN_FILES))

$(FLOW)/cts.odb: $(SUMS)/cts.sum | $(FLOW)/placed.odb
	scripts/timed.sh $(LOGS)/stage_times.log cts $(NUM_CORES) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(SUMS)/groute.sum: $(SUMS)/cts.sum FORCE
	$(call sum,$< flow/groute.tcl flow/reroute.tcl flow/rebuffer.tcl flow/macro_diodes.tcl $(OPEN_FILES))

$(FLOW)/groute.odb: $(SUMS)/groute.sum | $(FLOW)/cts.odb
	scripts/timed.sh $(LOGS)/stage_times.log groute $(NUM_CORES) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log
	scripts/timed.sh $(LOGS)/stage_times.log reroute $(NUM_CORES) $(OPENROAD) flow/reroute.tcl 2>&1 | tee $(LOGS)/reroute.log

$(SUMS)/routed.sum: $(SUMS)/groute.sum FORCE
	$(call sum,$< flow/droute.tcl $(OPEN_FILES))

$(FLOW)/routed.odb: $(SUMS)/routed.sum | $(FLOW)/groute.odb
	scripts/timed.sh $(LOGS)/stage_times.log droute $(NUM_CORES) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/droute.log

$(SUMS)/extract.sum: $(SUMS)/routed.sum FORCE
	$(call sum,$< flow/extract.tcl flow/extraction.tcl $(OPEN_FILES))

$(FLOW)/extract/slow.spef: $(SUMS)/extract.sum | $(FLOW)/routed.odb
	scripts/timed.sh $(LOGS)/stage_times.log extract $(NUM_CORES) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract.log

$(SUMS)/final.sum: $(SUMS)/extract.sum FORCE
	$(call sum,$< flow/eco.tcl flow/extraction.tcl flow/rebuffer.tcl flow/branches.tcl flow/clock_balance.tcl flow/split_net.tcl flow/macro_diodes.tcl scripts/rf_net_length.py $(OPEN_FILES))

# The ECO's second and third rounds run in sessions of their own, each when the round before it asks.
$(FLOW)/final.odb: $(SUMS)/final.sum | $(FLOW)/extract/slow.spef
	rm -f $(FLOW)/eco/next_round
	scripts/timed.sh $(LOGS)/stage_times.log eco $(NUM_CORES) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	while [ -f $(FLOW)/eco/next_round ]; do \
	  round=$$(cat $(FLOW)/eco/next_round); rm $(FLOW)/eco/next_round; \
	  ECO_ROUND=$$round scripts/timed.sh $(LOGS)/stage_times.log eco_round$$round $(NUM_CORES) $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco_round$$round.log; \
	done

# Clock insertion delay and skew at each corner, on the clock tree's database or the final one
CLOCK_STAGE ?= final
clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW)/reports
	failed=0; \
	for corner in slow fast; do \
	  CORNERS=$$corner CLOCK_ODB=$(FLOW)/$(CLOCK_STAGE).odb CLOCK_REPORT=$(FLOW)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt \
	  CLOCK_SPEF=$(if $(filter final,$(CLOCK_STAGE)),$(BUILD)/views/hog_engine_$$corner.spef,estimate) \
	  $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 \
	  || { tail -n 30 $(LOGS)/clock_$(CLOCK_STAGE)_$$corner.log; failed=1; }; \
	  cat $(FLOW)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done; \
	exit $$failed

# Checks
$(SUMS)/report.sum: $(SUMS)/placed.sum FORCE
	$(call sum,$< scripts/floorplan_report.py)

$(FLOW)/floorplan.json: $(SUMS)/report.sum | $(FLOW)/placed.odb
	openroad -python -no_init scripts/floorplan_report.py --start $(FLOW)/grid.odb --placed $(FLOW)/placed.odb --out $@

check-floorplan: $(FLOW)/floorplan.json
	python3 scripts/check_floorplan.py $(FLOW)/floorplan.json

early: $(FLOW)/placed.odb
	signoff run signoff/hog.toml --early $(FLOW)/placed.odb

# Own checks of the final design
check-rf-nets: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/reports
	openroad -python -no_init scripts/rf_net_length.py --odb $(FLOW)/final.odb --report $(FLOW)/reports/rf_net_length.txt

# Antenna ratios of the final GDS, with each diode and driver counted only from the metal that joins it
check-antennas: $(FLOW)/final.odb
	$(MAKE) gds
	scripts/antenna_strict.sh $(FLOW)/final.gds $(DESIGN_NAME) $(FLOW)/antenna $(FLOW)/final.odb

scan-shift: $(FLOW)/final.odb
	$(MAKE) gds
	scripts/scan_shift.sh $(FLOW)/final.v $(BUILD)/scan_shift

# Netlist of the placed design, for the scan checks in CI
$(FLOW)/placed.v: $(SUMS)/placed.sum | $(FLOW)/placed.odb
	openroad -no_init -exit -threads 1 <(echo "read_db $(FLOW)/placed.odb; write_verilog $@")

crossing-nets: $(FLOW)/groute.odb
	openroad -python -no_init scripts/crossing_nets.py --odb $(FLOW)/groute.odb

stage-counts: $(FLOW)/final.odb
	openroad -python -no_init scripts/stage_counts.py $(addprefix $(FLOW)/,floorplan.odb placed.odb cts.odb groute.odb routed.odb final.odb)

# Picture of the SRAM clock branches on the final database
branch-picture: $(FLOW)/final.odb
	openroad -python -no_init scripts/branch_picture.py --odb $< --out $(FLOW)/branches.png

# Registers that launch into each SRAM, by unit and by the number of macros they reach (a report)
launch-report: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/reports
	LAUNCH_ODB=$< $(OPENROAD) scripts/launching_registers.tcl > $(LOGS)/launch_report.log 2>&1 \
	  || { tail -n 30 $(LOGS)/launch_report.log; exit 1; }
	grep -E "launching registers|registers launching|registers, into" $(LOGS)/launch_report.log \
	  | tee $(FLOW)/reports/launching_registers.txt

power-sources: $(FLOW)/grid.odb
	openroad -python -no_init scripts/power_sources.py --odb $(FLOW)/grid.odb --out signoff/hog.power.toml

# The block from a clean checkout to GDS, its views, sign-off and every own check
signoff:
	scripts/signoff.sh

# One Tcl script in the flow's environment: make tcl SCRIPT=path
tcl:
	$(OPENROAD) $(SCRIPT)

include flow/views.mk
