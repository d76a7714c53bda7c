# Settings of the stages after placement. The stages up to placement read config.mk
# alone, so a change here leaves them up to date.
include $(dir $(DESIGN_CONFIG))config.mk

export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# clock tree
export PRE_CTS_TCL = $(TILE_FLOW)/clock_gates.tcl
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 60

