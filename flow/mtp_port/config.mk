# ============================================================================
# config.mk : ORFS settings of the partition mtp_port
# ============================================================================

export DESIGN_NAME     = mtp_port
export DESIGN_NICKNAME = mtp_port
export PLATFORM        = asap7

REPOSITORY            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export WORK_HOME       = $(REPOSITORY)/build/flow_port
export FLOW_SCRIPTS    = $(REPOSITORY)/flow/scripts
export CONSTRAINTS_DIR = $(REPOSITORY)/constraints
export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
PORT_MACROS            = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(PORT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PORT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Synthesis maps at the slow corner. Placement and later repairs see both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition's own RTL, as the design file of its signoff lists it
PORT_DESIGN               = $(REPOSITORY)/designs/mtp_port.json
export VERILOG_FILES      = $(addprefix $(REPOSITORY)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PORT_DESIGN)'))['files']))"))
export SDC_FILE           = $(CONSTRAINTS_DIR)/mtp_port_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/keep_port.tcl
export ADDER_MAP_FILE     =

# LVT comes first, so flops, clock gates and clock buffers are LVT. ABC takes
# SLVT only where it needs the speed.
export ASAP7_USE_VT       = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# given with override. DFFHQx4 has no scan twin, and the flop swap needs
# every register to be a DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Message pins on the north edge and frame pins on the south edge use M3.
# Every other pin is on the west edge, on M4. The grid keeps both layers
# free at the edges.
export PORT_NORTH_PINS       = in_*
export PORT_SOUTH_PINS       = out_*
export PORT_STREAM_PIN_LAYER = M3
export PORT_SIDE_PIN_LAYER   = M4

# Outline targets, rounded onto the grid by floorplan_port.tcl. The width
# is one 1.728 um column over 53% of the first routed area, for the input
# capture stage and the hold buffers of the new port budgets.
export PORT_WIDTH_UM      = 177.984
export PORT_HEIGHT_UM     = 162

# The ingress and egress registers take a band of this height along the
# north and south edges, between the edge and the macro rows.
export PORT_EDGE_BAND_UM  = 8.64

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan_port.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins_port.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros_port.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_ORIENTATIONS   = R0 MY
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export MACRO_MIN_ROW_UM     = 14

# Channel between the RAMs of a pair, the shortest that still gets taps
export PORT_RAM_CHANNEL_UM  = 16

export PDN_TCL      = $(FLOW_SCRIPTS)/pdn_port.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer density is the cells' uniform density over the free area plus
# a fifth of what remains, so the target follows the netlist.
export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS                   = 16
export SCAN_FIRST_CHAIN              = 0
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_port.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, the largest first. The SRAM clock pins leave the clock net
# for the tree builder and join the register tree's nearest leaf after it.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The tree is built without non-default rules. With double spacing on every
# tree net the global router overflowed in the middle of the partition and
# dropped the rules one net a round (GRT-0273). CTS_ARGS replaces the stock
# arguments, so they are repeated here.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_pre_port.tcl

# The port budgets follow the built tree, so timing is repaired only after
# the constraints are read again in the post-tree hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_FLOW_SDC          = $(CONSTRAINTS_DIR)/mtp_port_flow.sdc
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_post_port.tcl


# Hold inside the partition reads a few ps worse in flat timing than alone,
# so the partition keeps a margin.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The stock repair after global routing is replaced by the hook's, whose
# setup repair works on the worst path only, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/route_pre_port.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_port.tcl
