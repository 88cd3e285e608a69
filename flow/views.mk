# GDS stream and hand-off views of the final database

# Another database can be streamed into another folder, for example the placed one:
#   make gds views VIEW_ODB=build/flow/placed.odb VIEW_BUILD=/tmp/hog VIEW_PARASITICS=placement
# VIEW_PARASITICS = placement times an unrouted database by placement estimates instead of extraction.
# Only the final database is built here when missing. Any other must exist already.
VIEW_ODB ?= $(FLOW)/final.odb
VIEW_BUILD ?= $(BUILD)
VIEW_PARASITICS ?= extracted
VIEW_FLOW = $(VIEW_BUILD)/flow
VIEW_SUMS = $(VIEW_FLOW)/sums
VIEW_LOGS = $(VIEW_FLOW)/logs
VIEWS = $(VIEW_BUILD)/views
PYTHON_EXE ?= python3

.PHONY: gds views views-check

$(VIEW_SUMS)/final_odb.sum: FORCE | $(filter $(FLOW)/final.odb,$(VIEW_ODB))
	$(call sum,$(VIEW_ODB))

# GDS stream
# The kit's cells and the SRAMs are merged as ORFS does. KLayout takes the .lyt's LEF paths relative
# to the DEF's folder, so the .lyt is written for the folder that holds the DEF.
gds: $(VIEW_FLOW)/final.gds

STREAM_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
STREAM_MAP = $(wildcard $(PLATFORM_DIR)/*.map)

$(VIEW_SUMS)/gds.sum: $(VIEW_SUMS)/final_odb.sum FORCE
	$(call sum,$< flow/gds.tcl flow/gds.py $(KLAYOUT_TECH_FILE) $(STREAM_MAP) $(STREAM_LEFS) $(GDS_FILES))

$(VIEW_FLOW)/final.gds: $(VIEW_SUMS)/gds.sum
	@mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) STREAM_DEF=$(VIEW_FLOW)/final.def STREAM_NETLIST=$(VIEW_FLOW)/final.v \
	  $(OPENROAD) flow/gds.tcl 2>&1 | tee $(VIEW_LOGS)/gds.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(VIEW_FLOW)/final.lyt --reference-dir $(VIEW_FLOW) --lef-files $(STREAM_LEFS) --map-files $(STREAM_MAP)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(abspath $(VIEW_FLOW)/final.def) -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(abspath $(VIEW_FLOW)/final.lyt) -rd out_file=$(abspath $@) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(VIEW_LOGS)/stream.log
	$(PYTHON_EXE) flow/gds.py --def $(VIEW_FLOW)/final.def --gds $@ --log $(VIEW_LOGS)/stream.log \
	  --top $(DESIGN_NAME) --lef $(STREAM_LEFS) | tee $(VIEW_LOGS)/gds_check.log

$(VIEW_FLOW)/final.v: $(VIEW_FLOW)/final.gds

# Hand-off views
# Liberty and SPEF are written in one session for each corner, from the function-mode SDC.
VIEW_SDC = constraints/hog_func.sdc constraints/hog_board.sdc constraints/hog_shift.sdc
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .v _physical.v .lef) \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
  $(addprefix $(VIEWS)/,$(notdir $(VIEW_SDC)))

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEW_SUMS)/gds.sum | $(VIEW_FLOW)/final.gds
	@mkdir -p $(@D)
	cp $(VIEW_FLOW)/final.gds $@

# Netlists with every cell, and without fill, decap, tap and antenna cells
$(VIEW_SUMS)/views_netlist.sum: $(VIEW_SUMS)/final_odb.sum FORCE
	$(call sum,$< flow/views_netlist.tcl)

$(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_physical.v &: $(VIEW_SUMS)/views_netlist.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v VIEW_PHYSICAL_NETLIST=$(VIEWS)/$(DESIGN_NAME)_physical.v \
	  $(OPENROAD) flow/views_netlist.tcl 2>&1 | tee $(VIEW_LOGS)/views_netlist.log

$(VIEW_SUMS)/views_sdc.sum: FORCE
	$(call sum,$(VIEW_SDC))

$(addprefix $(VIEWS)/,$(notdir $(VIEW_SDC))): $(VIEW_SUMS)/views_sdc.sum
	@mkdir -p $(@D)
	cp constraints/$(@F) $@

$(VIEW_SUMS)/views_lef.sum: $(VIEW_SUMS)/final_odb.sum FORCE
	$(call sum,$< flow/views_abstract.tcl)

$(VIEWS)/$(DESIGN_NAME).lef: $(VIEW_SUMS)/views_lef.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_LEF=$@ $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(VIEW_LOGS)/views_lef.log

VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

.SECONDARY: $(foreach corner,$(CORNERS),$(VIEW_SUMS)/views_$(corner).sum)

$(VIEW_SUMS)/views_%.sum: $(VIEW_SUMS)/final_odb.sum FORCE
	$(call sum,$< flow/views_timing.tcl flow/extraction.tcl $(VIEW_SDC) $(VIEW_LIBS_$*) $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl)

$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(VIEW_SUMS)/views_%.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_CORNER=$* VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_SDC=constraints/hog_func.sdc \
	  VIEW_LIBERTY=$(VIEWS)/$(DESIGN_NAME)_$*.lib VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$*.spef \
	  $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEW_LOGS)/views_$*.log

# Read-back check
# Every view is read by the tool that a chip team would use, and each Liberty view is compared with
# the block's own timing at its corner. The summary is views_check.rpt beside the views.
views-check: $(VIEW_FILES) $(VIEW_FLOW)/final.gds
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --design $(DESIGN_NAME) --def $(VIEW_FLOW)/final.def \
	  --lef $(STREAM_LEFS) --layers $(KLAYOUT_TECH_FILE:.lyt=.lyp) \
	  $(foreach corner,$(CORNERS),--liberty $(corner) $(VIEW_LIBS_$(corner))) \
	  --work $(VIEW_FLOW)/views_check --report $(VIEWS)/views_check.rpt --cores $(NUM_CORES)
