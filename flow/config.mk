PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# design
export PLATFORM = asap7
export DESIGN_NAME = tynset
export DESIGN_NICKNAME = tynset
export DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/tynset_impl.sdc
export TYNSET_FLOW_CONSTRAINTS = $(PROJECT_ROOT)/constraints/tynset_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# kit
# A run-time copy of the kit with the manufacturability rules applied
# (flow/kit.tcl). The installed kit is never used directly.
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/asap7
export NUM_CORES = 8

# reports
# Each stage's metrics report costs about half a minute, and
# flow/report_paths.tcl reports the placed timing instead.
export SKIP_REPORT_METRICS = 1

# synthesis
# LVT comes first, so flops, ties, taps and hold buffers are LVT. RVT is
# loaded only for the port driver that the constraints name (the kit copy
# bars its cells). ABC's area script maps in a third of the time of the
# speed script at this size, for 2% more area.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111

# corners
# From the floorplan on, repair sees the slow and the fast corner at once.
# The macro has one typical view, which serves both.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export POST_SYNTH_TCL = $(FLOW_DIR)/scan.tcl

# floorplan
# Sizing before placement is skipped. Placement repairs and sizes the
# design anyway, and without wires the sizing had little to go on.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# die of the frozen RTL, in um
export OUTLINE_FROZEN = 95.094 380.430
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Clock nets above the leaf level are routed on M6 and M7 only.
export MIN_CLK_ROUTING_LAYER = M6

# placement
# Global placement is timing-driven with one reweighting round, at 30%
# overflow. At some 145,000 cells the routability-driven mode and a second
# round took it from 7 to 14.5 minutes, so routability is judged at global
# routing instead.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 30
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
# The scan chains are stitched by location once global placement is done,
# and flow/stitch.tcl then connects the supplies as flow/supplies.tcl does.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supplies.tcl
# The detailed placement optimizer broke the padding rule on one cell of
# 144,000, and the legal placement was then refused, so it is left out.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# clock tree
# Clock buffers are SLVT. The timing repair of the stock stage is skipped,
# and flow/clock_repair.tcl repairs once the port budgets follow the tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export TYNSET_FLOW_SDC = $(SDC_FILE)
export TYNSET_SHIFT_SDC = $(PROJECT_ROOT)/constraints/tynset_shift.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Repair overfixes slew by 40% and capacitance by 10%. Extraction read the
# long nets of run5 39 to 63% slower in slew than the global-route estimate
# (an INVx8 with 69 loads: 267 ps estimated, 370 extracted against 320), so
# a margin of 15% left about 40 pins over the limit at sign-off.
export SLEW_MARGIN = 40
export CAP_MARGIN = 10

# global routing
# flow/Makefile repairs shift hold after the tree and after global routing,
# each in a session of its own (flow/shift_repair.tcl), and then checks that
# functional setup held (flow/func_check.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_slack.tcl

# final report
# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# that, so they take the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
