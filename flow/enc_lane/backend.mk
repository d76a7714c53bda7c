# Settings of the stages after placement. The stages up to placement read config.mk
# alone, so a change here leaves them up to date.
include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl
export LANE_SDC = $(LANE_ROOT)/constraints/enc_lane.func.sdc
export HOLD_SLACK_MARGIN = 15

# final
export ADDITIONAL_GDS = $(LANE_ROOT)/build/enc_tile/results/6_final.gds
