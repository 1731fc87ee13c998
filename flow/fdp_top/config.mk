# ------------------------------------------------------------------------------
# config.mk
# Strip top flow settings
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = fdp_top
export DESIGN_NICKNAME = fdp_top

# ==============================================================================
# Synthesis
# ==============================================================================
# The partitions are hardened: synthesis keeps fdp_port as a black box with
# the RTL's ports, and later stages read its abstract views.
export VERILOG_FILES      = $(FDP_TOP_FILES)
export SYNTH_BLACKBOXES   = fdp_port
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_blackbox.tcl
export SDC_FILE           = constraints/fdp_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# The SRAM wrapper is among the sources, so its macro's view is read too.
# The partition's GDS is merged into the top's; the SRAM has none.
export ADDITIONAL_LEFS = $(FDP_PORT_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_GDS  = $(FDP_PORT_GDS)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FDP_PORT_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FDP_PORT_LIB_FAST)

# Read by the SDC: scan_en and test_mode stay free in the flow
export FDP_SDC_FLOW = 1

# ==============================================================================
# Floorplan
# ==============================================================================
# 15568 sites by 1038 rows (3.0:1), with four rows and twenty sites of margin.
# The eight partitions take 238.14 um of the height and the spine the 42.12 um
# above them.
export DIE_AREA  = 0 0 840.672 280.26
export CORE_AREA = 1.08 1.08 839.592 279.18

export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export TAPCELL_TCL         = flow/scripts/top_tapcell.tcl
export PDN_TCL             = flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==============================================================================
# Placement
# ==============================================================================
# The spine is spread to 0.35: at 0.55 two thirds of the top's cells packed
# into x = 340 to 560 um, where more nets cross than the spine has tracks.
export PLACE_DENSITY         = 0.35
# Placement repair left two large buffers over a partition, which the default
# displacement limit could not legalize (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
# The core reset synchronizer is held at the middle of the spine during
# global placement; after it, the grant loop's control is drawn to the
# centre, and the hook then stitches the scan chains.
export PRE_GLOBAL_PLACE_TCL  = flow/scripts/top_reset_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_groups.tcl
export SCAN_CHAINS           = core_clk 2 reg_clk 1
export SCAN_FIRST_BIT        = 32

# ==============================================================================
# Repair
# ==============================================================================
# Hold is repaired to 5 ps beyond the 8 ps uncertainty: flat timing across
# the levels reads hold inside a partition 4 to 6 ps worse than alone. Scan
# paths (QN straight to the next SI) start near zero hold slack at the fast
# corner, so every extra picosecond of margin costs a buffer on most of them.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# Slew and capacitance are repaired at placement and at the end of the tree
# to half their limits. The global route detours the spine's nets to two to
# four times their half perimeter, and with no margin 3,061 pins missed the
# slew limit on its wires; with these margins 798 did, for 4,300 more
# buffers, and overflow fell from 109 to 67 (runs top-t0 and top-t1, Top
# Global Route Detours and Repair Margins).
export SLEW_MARGIN = 50
export CAP_MARGIN  = 50

# ==============================================================================
# Clock tree
# ==============================================================================
# The core clock trunk is built by script (top_cts_trunk.tcl), and the tree
# builder grows only the branch register nets, the gated nets and reg_clk.
# After the tree, each branch's top registers are matched to the partitions'
# mean register latency, which the partition's views record.
export LAYER_PARASITICS_FILE  = flow/scripts/set_rc.tcl
export PRE_CTS_TCL            = flow/scripts/top_cts_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/top_cts_post.tcl
export FDP_SDC                = constraints/fdp_top.func.sdc

# ==============================================================================
# Routing
# ==============================================================================
export FDP_CLOCK_LAYERS     = M4-M7
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_route_prep.tcl

# Global route may end with overflow after its extra iterations, and is let
# through. The detailed router runs to its own limit of 64 iterations, whose
# later ones work only on the few regions that still hold violations, such
# as the grant loop's control cells near (410, 254) um, the densest spot of
# the spine.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                      -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 64

# Timing is repaired at the clock tree on placement parasitics only, because
# the repair after global route and its incremental reroute stop on overflow.
export SKIP_INCREMENTAL_REPAIR = 1
