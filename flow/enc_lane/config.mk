export PLATFORM = asap7
export DESIGN_NAME = enc_lane
export DESIGN_NICKNAME = enc_lane

LANE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANE_FLOW := $(LANE_ROOT)/flow/enc_lane
export FLOW_COMMON := $(LANE_ROOT)/flow/common

# views of the routed tile
TILE_VIEWS = $(LANE_ROOT)/build/enc_tile/views
export TILE_LEF = $(TILE_VIEWS)/enc_tile.lef
TILE_SLOW_LIB = $(TILE_VIEWS)/enc_tile_slow.lib
TILE_FAST_LIB = $(TILE_VIEWS)/enc_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/setup.tcl
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# synthesis
# The tile's own source stays out, so that slang binds enc_tile to its Liberty view. Its
# Verilog definition would come through as a black box that carries every parameter.
export VERILOG_FILES = $(addprefix $(LANE_ROOT)/,$(filter-out rtl/enc_tile.sv,$(shell jq -r '.files[]' $(LANE_ROOT)/design.json)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(LANE_FLOW)/synth_keep.tcl
export SDC_FILE = $(LANE_ROOT)/constraints/enc_lane.func.sdc
export ADDER_MAP_FILE =

# The platform assigns its own dont-use list after this file, hence the override. Yosys
# maps plain flops to DFFHQx4, which has no scan twin, so that cell is barred. Synthesis
# maps to LVT alone, and repair may later also take RVT and SLVT cells.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
override export DONT_USE_CELLS = $(LANE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
else
override export DONT_USE_CELLS = $(LANE_DONT_USE)
endif

# floorplan
export DIE_AREA := $(shell TILE_LEF=$(TILE_LEF) tclsh $(LANE_FLOW)/outline.tcl die)
export CORE_AREA := $(shell TILE_LEF=$(TILE_LEF) tclsh $(LANE_FLOW)/outline.tcl core)
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export LANE_SCAN_EN_FREE = 1
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place_repair.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
