export PLATFORM = asap7
export DESIGN_NAME = enc_tile
export DESIGN_NICKNAME = enc_tile

TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW := $(TILE_ROOT)/flow/enc_tile
export FLOW_COMMON := $(TILE_ROOT)/flow/common

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/setup.tcl

# synthesis
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(shell jq -r '.files[]' $(TILE_ROOT)/designs/enc_tile.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_ROOT)/constraints/enc_tile.func.sdc
export TILE_SDC = $(SDC_FILE)
export TILE_SCAN_EN_FREE = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(TILE_FLOW)/synth.tcl

# floorplan
export TILE_UTILIZATION = 58
export TILE_OUTLINE = 50.760 122.040
export TILE_ASPECT = 2.344
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pdn_check.tcl
export TILE_M5_STRAPS = 0.12 0.072 5.4 0.3

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
