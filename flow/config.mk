# DESIGN
export DESIGN_NAME = huahine_sss
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc

# SRAM VIEWS
# The SRAM views are taken from the kit itself, which sign-off reads too, not from the platform's copies.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The flow reads a run-time copy of the SRAM's LEF in which each input's gate area is lowered by the wiring that the
# pin carries inside the macro, which OpenROAD's antenna repair would otherwise leave out
# (flow/scripts/sram_antenna_lef.py, written by flow/flow.mk before the floorplan).
SRAM_ANTENNA_LEF = $(abspath build/flow/sram/$(SRAM)_antenna.lef)
export ADDITIONAL_LEFS = $(SRAM_ANTENNA_LEF)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7690
export POST_SYNTH_TCL = flow/scripts/scan_replace.tcl

# FLOORPLAN
# The outline was fixed at RTL freeze (plan, floorplan section): 53 % starting utilization at an aspect of 1.5,
# with margins of 21 sites and three rows, and the core in whole rows and sites.
export DIE_AREA = 0 0 1929.12 1285.2
export CORE_AREA = 10.08 11.34 1919.04 1273.86
export MAKE_TRACKS = flow/scripts/tracks.tcl
export FASTROUTE_TCL = flow/scripts/layers.tcl
export MIN_ROUTING_LAYER = Metal2
# Placement and global-route estimates use per-layer values fitted to sign-off's extraction of run 10's layout
# at each corner, and the final extraction reads the kit's rules, as sign-off does.
export LAYER_PARASITICS_FILE = flow/scripts/set_rc.tcl
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export MAX_ROUTING_LAYER = TopMetal1
# ABC's buffers are already gone after synthesis. This setting also skips the floorplan's timing repair, which
# would resize cells after the core was sized.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = flow/scripts/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/blockages.tcl
export PDN_TCL = flow/scripts/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/scripts/pins.tcl
export PIN_START_DEF = signoff/start/huahine_sss_1.3.def
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/supplies.tcl

# CLOCK TREE
# The local trees below the clock gates and below the free registers' heads are built by flow/scripts/clock_tree.tcl,
# four cells deep to every clock pin, and the tree builder only joins the clock ports to the heads. Its level
# balancing (delay buffers) and dummy loads are left off, and post_cts.tcl pads the early heads instead. The
# clustering settings ask for trunk leaves of up to eight heads within 150 um, but the builder clusters no heads
# (CTS-0100 Leaf buffers 0), so the heads hang on its branch buffers, placed a buffer every 300 um, and some of
# those stand up to 1 mm from their heads (lane 7's gates in run 36).
# The clock nets keep the default rule, because repair after the tree can stop with ODB-0445 on non-default rules.
export PRE_CTS_TCL = flow/scripts/clock_tree.tcl
export CTS_ARGS = -clk_nets {clk apb_clk} -no_insertion_delay -dont_use_dummy_load -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 150 -sink_clustering_buffer sg13g2_buf_8 \
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -distance_between_buffers 300 -repair_clock_nets \
  -apply_ndr none
# Timing is repaired after the constraints are read again, against the built tree's arrivals.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export REPAIR_SDC_FILE = constraints/flow.sdc
# With the fitted estimate, hold at the fast corner read 0.01 ns kinder than sign-off on average at the SRAM
# inputs, with a spread of 0.03 ns and up to 0.1 ns on single nets (run 13 record), so hold repair aims at 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_grt.tcl
# Decap fills the free sites before detailed routing, so that the router keeps clear of its Metal1.
export PRE_DETAIL_ROUTE_TCL = flow/scripts/decap.tcl
export POST_DETAIL_ROUTE_TCL = flow/scripts/post_drt.tcl

# FINISH
# Decap placed here would break the Metal1 spacing rule next to routed wires, so what the decap step left free is
# filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
