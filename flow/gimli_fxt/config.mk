# -----------------------------------------------------------------------------
# config.mk  ORFS settings for the gimli_fxt top level
# -----------------------------------------------------------------------------

export DESIGN_NAME     = gimli_fxt
export DESIGN_NICKNAME = gimli_fxt
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

FXT_FLOW  = $(FXT_ROOT)/flow
FXT_VIEWS = $(WORK_HOME)/abstract

# =============================================================================
# Sources and constraints
# =============================================================================

export VERILOG_FILES      = $(sort $(wildcard $(FXT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(FXT_ROOT)/rtl/member/*.sv)) \
                            $(sort $(wildcard $(FXT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = fxt_member
export SDC_FILE           = $(FXT_ROOT)/constraints/gimli_fxt/flow.sdc
export FXT_SDC_DIR        = $(FXT_ROOT)/constraints/gimli_fxt

# The partition enters as its placed abstract. The register file's Liberty
# is read only so that the front end can resolve the partition's sources.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(FXT_VIEWS)/fxt_member.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FXT_VIEWS)/fxt_member_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FXT_VIEWS)/fxt_member_fast.lib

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

-include $(WORK_HOME)/outline/gimli_fxt.mk

export FOOTPRINT_TCL       = $(FXT_FLOW)/gimli_fxt/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FXT_FLOW)/gimli_fxt/macros.tcl
export PDN_TCL             = $(FXT_FLOW)/gimli_fxt/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FXT_FLOW)/scan_insert.tcl

export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.55
export FXT_TRUNK_PLAN        = $(FXT_FLOW)/gimli_fxt/trunk_plan.txt
export FXT_BLOCK_LATENCY     = $(FXT_VIEWS)/fxt_member_latency.txt
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FXT_FLOW)/gimli_fxt/gate_sites.tcl
export POST_GLOBAL_PLACE_TCL = $(FXT_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FXT_FLOW)/supplies.tcl
export FXT_SCAN_CLOCKS       = core_clk core_clk core_clk core_clk core_clk core_clk

# =============================================================================
# Clock tree and repair
# =============================================================================

export HOLD_SLACK_MARGIN      = 15
# Scan links, whose routed hold slack in the flow equals sign-off's, keep
# only the 1% point of their slack loss from global route to routing, 8.4 ps
# here (r22). The tree step aims at the same margin.
export FXT_SCAN_HOLD_MARGIN_CTS = 9
export FXT_SCAN_HOLD_MARGIN_GRT = 9
export PRE_CTS_TCL            = $(FXT_FLOW)/gimli_fxt/trunk.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FXT_FLOW)/gimli_fxt/post_cts.tcl
export SKIP_REPORT_METRICS    = 1

# =============================================================================
# Routing and finish
# =============================================================================

# Routed parasitics raised a few slews past the kit's 320 ps limit with
# repair aiming 20% under it (24 scan-enable pins up to 343 ps in r17), so
# repair aims 30% under the limits
export SLEW_MARGIN = 30
export CAP_MARGIN  = 10

export PRE_GLOBAL_ROUTE_TCL = $(FXT_FLOW)/pre_grt.tcl

# The partition's layout is merged from its own run. The kit ships no layout
# for the schedule RAMs or the register files.
export ADDITIONAL_GDS  = $(WORK_HOME)/results/asap7/fxt_member/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
