# DESIGN
export DESIGN_NAME     = grackle_ier
export DESIGN_NICKNAME = grackle_ier
export PLATFORM        = sky130hd

ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
VIEWS_DIR   ?= $(PROJECT_DIR)/build/flow/views
FLOW_DIR     = $(PROJECT_DIR)/flow
SRAM_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/grackle_pkg.sv \
                        $(filter-out %/grackle_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc
export GRACKLE_SDC    = $(PROJECT_DIR)/constraints/flow.sdc

# SRAM VIEWS
# The LEF and Liberty copies are made at run time by scripts/make_views.py.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

# CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(CELL_KIT)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
# Arrays written per channel on separate gated clocks would otherwise become memories that
# memory_map leaves unmapped; only ROMs from case statements stay memories.
export SYNTH_SLANG_ARGS        = --no-implicit-memories
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
# ABC maps with its speed script. Without ABC (-noabc, with the area script), the
# design came to 257,000 cells and 1.39 mm2, against 96,700 cells and 0.90 mm2
# here; the RTL is pipelined for its clock, so the slower mapping's paths are not needed.
export SYNTH_ARGS              =
export ABC_AREA                = 0
export ADDER_MAP_FILE          =

# FLOORPLAN
# Outline set at RTL freeze from the placed standard-cell area (taps included) of the
# frozen netlist, about 1.36 mm2 with the tree, and the macros' 1.995 mm2: 46% utilization
# of a 1.3:1 core of 6694 sites by 871 rows (3079.24 x 2369.12 um).
export DIE_AREA   = 0 0 3099.48 2390.88
export CORE_AREA  = 10.12 10.88 3089.36 2380.00
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export MACRO_PLACE_HALO    = 40 40
export REMOVE_ABC_BUFFERS  = 1

# REPORTS
# The stock reports time the whole design once a stage, several minutes at this size; the
# flow's own checks and pictures give the figures instead.
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2
# The flow places pins a second time after the floorplan; the constraints persist in the
# database, and the spacing must match flow/pins.tcl.
export PLACE_PINS_ARGS       = -min_distance 0.68

# PLACEMENT
# The first routed pass left its violations where the equalizer filled 70 to 76% of the rows
# after repair and the tree, on a target of 0.60. At 0.50 the logic sat at its target, and the
# tree, the clock gate copies, hold buffers and repair still took 71 bins of 50 um over 65%
# before routing, which is where the bounded detailed route left its violations (runs grt_k,
# route_kb). A target of 0.44 took that to 24 bins (run grt_k7); the overflow that it left in
# a memory channel is blocked in flow/floorplan.tcl.
export PLACE_DENSITY          = 0.44
# At about 257,000 cells a timing-driven pass rebuffers the whole design several times,
# which takes longer than CI allows. Setup is repaired after detailed placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/setup.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/resize.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/setup.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
# At a target of 0.50 the global placer leaves a few cells and the buffers that repair adds
# on long wires inside the blocked north corners, up to 300 um from a row (run place_k).
export DETAIL_PLACEMENT_ARGS  = -max_displacement {800 400}
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.15
export TNS_END_PERCENT        = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl
# The tree is built by clock_tree.tcl from PRE_CTS_TCL, which replaces the flow's call of the
# tree builder; the clock nets get double width and spacing before global routing.
export CTS_ARGS               = -apply_ndr none
# Delay buffers in front of the early top branches' root buffers bring each branch's mean
# arrival to the latest branch's of its clock (flow/clock.tcl). At the tree step of trial
# cts_o this took the spread within clk_core from 1.61 to 0.98 ns, for 0.41 ns more mean
# insertion. Variant n was built without it.
export GRACKLE_BRANCH_BALANCE = 1

# ROUTING
# Timing is repaired once, with placement parasitics, before global routing.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_setup.tcl
# With the macros' top edges on the router's grid the global route ends without overflow
# (run grtx); the congestion reports every five iterations locate any that comes back.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 25 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antennas are repaired after global routing with a 30% margin on the ratio, because the
# SRAM views carry only the gate area that the run-time LEF adds; the flow's own repair
# without a margin is skipped. The detailed route left 129 nets over the rule that the
# global route's repair had passed (run signoff_m_route), so the flow repairs again after
# the detailed route, with its incremental route. One round left 7 nets (run
# signoff_p_route); the round is repeated while the check finds any, up to three times.
export SKIP_ANTENNA_REPAIR           = 1
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_antennas.tcl
# The rounds after the detailed route run in POST_DETAIL_ROUTE_TCL, with the repair guarded
# against diodes that find no site (flow/antennas.tcl).
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export POST_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/route_post.tcl
# The detailed route is bounded, so that a database is always written. Unbounded, the
# equalizer's dense rows of variant k took two hours to reach 330 violations and lost only a
# fifth of them a pass (run route_k). Variant p's route fell from 88,310 violations to 50 in
# seven passes, the last two taking 32 and 18 s, and stopped there with 55 left (run
# rebuild_p); the bound is now 20 passes.
export DETAILED_ROUTE_END_ITERATION  = 20
# Tap cells for the few short rows beside mem_in0 that hold cells out of any tap's reach.
export PRE_FILLCELL_TCL             = $(FLOW_DIR)/taps_eco.tcl

# FINISHING
export USE_FILL               = 1

