# ============================================================================
# config.mk : ORFS settings of the top level mtp_top
# ============================================================================

export DESIGN_NAME     = mtp_top
export DESIGN_NICKNAME = mtp_top
export PLATFORM        = asap7

REPOSITORY            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export WORK_HOME       = $(REPOSITORY)/build/flow_top
export FLOW_SCRIPTS    = $(REPOSITORY)/flow/scripts
export CONSTRAINTS_DIR = $(REPOSITORY)/constraints
export NUM_CORES       = 7

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# Written by abstract_port.tcl from the placed partition, one Liberty view
# per corner.
export PORT_ABSTRACT  ?= $(WORK_HOME)/abstract
export ADDITIONAL_LEFS = $(PORT_ABSTRACT)/mtp_port.lef
export ADDITIONAL_LIBS = $(PORT_ABSTRACT)/mtp_port_SS.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PORT_ABSTRACT)/mtp_port_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PORT_ABSTRACT)/mtp_port_FF.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# mtp_port is a black box whose ports come from its Liberty view, so its RTL
# is not read here.
TOP_UNITS                 = mtp_pkg mtp_reset_sync mtp_test_ctrl mtp_mgmt mtp_ack_fanout mtp_mbist_ctrl mtp_side_relay mtp_top
export VERILOG_FILES      = $(foreach unit,$(TOP_UNITS),$(REPOSITORY)/rtl/$(unit).sv)
export SDC_FILE           = $(CONSTRAINTS_DIR)/mtp_top_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/keep_top.tcl
export ADDER_MAP_FILE     =
export ASAP7_USE_VT       = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS after this file is read. DFFHQx4 has
# no scan twin, and the flop swap needs every register to be a DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Targets in um. floorplan_top.tcl rounds them onto the site and track grid
# and sizes the die around eight partitions.
export TOP_CHANNEL_UM    = 10
export TOP_CENTRE_UM     = 35
export TOP_BAND_UM       = 2.16

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows run up to the partitions' side edges, so the channels keep their
# rows. The band row next to a partition's north or south edge is cut over
# the partition, because that row's rail would lie half inside the
# partition abstract, which obstructs M1 to M5 up to its outline.
# The partitions are placed before the macro placer runs, which then only
# finds them fixed; a placement halo would push them out of the core.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.2
export MACRO_PLACE_HALO  = 0 0

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan_top.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/partitions_top.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_top.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/bumps_top.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Long top-level nets run over the partitions on M6 and M7, so wires are
# estimated with those layers. The stock average of all layers makes repair
# buffer every side-edge net again over the partitions, where no row is.
export LAYER_PARASITICS_FILE  = $(REPOSITORY)/flow/mtp_top/wire_rc.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW      = 0

# Port buffers and channel repeaters are added after global placement,
# because the timing-driven placer first removes every buffer.
export DONT_BUFFER_PORTS      = 1

# The first placement, which only orders the centre pins, is fenced too.
# Unfenced, it diverged (GPL-0305) once every partition had its own edge
# registers, each pulled toward its partition across the strip.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/centre_top.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/unfence_top.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/centre_top.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/edge_top.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/buffers_top.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/relocate_top.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/check_supply.tcl
export SCAN_CHAINS            = 8
export SCAN_FIRST_CHAIN       = 128

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# trunk_top.tcl builds a binary trunk along the top band to a tap beside
# each partition's clock pin, a register tap on one of its nodes, and a
# relay tap ahead of the tap of u_port1 and of u_port6, whose side edges
# face the relay channels, for the relay registers that edge_top.tcl
# placed there. The tree builder buffers only the registers' nets. balance_top.tcl then matches the registers' mean arrival
# to the partitions' pin arrival plus their insertion delay, before timing
# repair.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/trunk_top.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/balance_top.tcl
TOP_CLOCK_NETS                = clock_registers $(foreach port,1 6,clock_edge_u_port$(port))
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -clk_nets {$(TOP_CLOCK_NETS)} \
                                -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC           = $(SDC_FILE)

# view: the insertion delay of the partition's Liberty view (max_clock_tree_path).
# none: for views written before the partition's tree, whose arcs carry no
# clock latency.
export PORT_INSERTION_DELAY  ?= view

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# repair_timing -max_iterations does not bound the run time here, so every
# repair runs without the last gasp moves.
export SKIP_LAST_GASP         = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals and clocks route on M2 to M7. M8 and M9 carry only the grid of
# pdn_top.tcl. Holding the clock nets on M6 and M7 did not narrow the
# spread of the partitions' clock pins at global route (run top_s12).
export MIN_CLK_ROUTING_LAYER  = M4

# A few gcells still overflowing after the last round are left to the
# detailed router instead of stopping the flow.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_top.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/repair_grt_top.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the final drop analysis
# stops without it (PSM-0021).
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_top.tcl

# The partition's GDS is merged into the top's. A development run before
# the partition is routed passes PORT_GDS= and GDS_ALLOW_EMPTY=mtp_port.
export PORT_GDS              ?= $(REPOSITORY)/build/flow_port/results/asap7/mtp_port/eco/6_final.gds
export ADDITIONAL_GDS         = $(PORT_GDS)

# The kit's SRAMs, inside every partition, have a LEF view and no layout.
export GDS_ALLOW_EMPTY        = fake.*
