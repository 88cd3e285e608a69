# Benue-HOG flow settings, by stage

export DESIGN_NAME = hog_engine
export PLATFORM = ihp-sg13g2
HOG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources
# The file list comes from design.json unless the command line names other files.
RTL_FILES ?= $(addprefix $(HOG_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HOG_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(HOG_ROOT)/constraints/hog_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^create_clock.* -period \([0-9.]*\) .*/\1/p' $(HOG_ROOT)/constraints/hog_func.sdc | awk '{print $$1 * 1000}')

# Memories
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis
# Mapping against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.4
# Core fixed at RTL freeze from the two settings above: die 2,131.68 x 1,530.90 um
export CORE_WIDTH = 2111.52
export CORE_HEIGHT = 1508.22
export CORE_MARGIN = 10
export MACRO_CHANNEL = 150
export MACRO_GAP = 10
export MACRO_KEEPOUT = 10
# South band height over north band height, from the cell areas of the units in each band (run r06)
export BAND_RATIO = 0.9
export TIE_MAX_FANOUT = 8

# Routing layers, for signals and for the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export GRID_TOP_LAYER = TopMetal1

# Scan
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX_LENGTH = 500

# Placement
export PLACE_DENSITY = 0.62
# Register-file region during global placement (off: it overflowed the global route in run r11): W's
# width, widened west and east, above the partial-sum strip along P0 and P1
export RF_REGION = 0
export RF_REGION_WEST = 400
export RF_REGION_EAST = 250
export RF_REGION_SOUTH_GAP = 60
