# -----------------------------------------------------------------------------
# config.mk  ORFS settings for the fxt_member partition
# -----------------------------------------------------------------------------

export DESIGN_NAME     = fxt_member
export DESIGN_NICKNAME = fxt_member
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

FXT_FLOW = $(FXT_ROOT)/flow

# =============================================================================
# Sources and constraints
# =============================================================================

export VERILOG_FILES      = $(sort $(wildcard $(FXT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(FXT_ROOT)/rtl/member/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FXT_ROOT)/constraints/fxt_member/flow.sdc
export FXT_SDC_DIR        = $(FXT_ROOT)/constraints/fxt_member

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# =============================================================================
# Libraries and corners
# =============================================================================

# The first threshold named gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical view for the partition abstract only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_SCRIPT           = $(FXT_FLOW)/synth.tcl
export FXT_CLOCK_GATE         = ICGx2_ASAP7_75t_R
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# =============================================================================
# Floorplan
# =============================================================================

-include $(WORK_HOME)/outline/fxt_member.mk

export FOOTPRINT_TCL       = $(FXT_FLOW)/fxt_member/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FXT_FLOW)/fxt_member/macros.tcl
export PDN_TCL             = $(FXT_FLOW)/fxt_member/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FXT_FLOW)/scan_insert.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FXT_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FXT_FLOW)/supplies.tcl
# Seven rx_clk chains (6,400 flops) and one core_clk chain (650 flops)
export FXT_SCAN_CLOCKS       = rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk core_clk

# =============================================================================
# Clock tree and repair
# =============================================================================

export HOLD_SLACK_MARGIN      = 15
# Scan links, whose routed hold slack in the flow equals sign-off's, keep
# only the 1% point of their slack loss from global route to routing, 4.8 ps
# here (r22). The tree step aims at the same margin.
export FXT_SCAN_HOLD_MARGIN_CTS = 5
export FXT_SCAN_HOLD_MARGIN_GRT = 5
export PRE_CTS_TCL            = $(FXT_FLOW)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Small gated groups got 70 um leaf nets and 81 ps of clock slew at TT
# against the 60 ps limit, and 30-sink leaves still gave 62 ps, so leaf
# clusters are kept to 20 um and 20 sinks
export CTS_CLUSTER_DIAMETER   = 20
export CTS_CLUSTER_SIZE       = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FXT_FLOW)/post_cts.tcl
export SKIP_REPORT_METRICS    = 1

# =============================================================================
# Routing and finish
# =============================================================================

# Routed parasitics raised a few slews past the kit's 320 ps limit with
# repair aiming 20% under it (334 ps at one pin in r16), so repair aims 30%
# under the limits
export SLEW_MARGIN = 30
export CAP_MARGIN  = 10
export PRE_GLOBAL_ROUTE_TCL = $(FXT_FLOW)/pre_grt.tcl

# The kit ships no layout for the register file
export GDS_ALLOW_EMPTY = fake.*
