# DESIGN
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/base
KIT_DIR ?= $(PROJECT_DIR)/build/kit
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = wexford_dmd
export DESIGN_NICKNAME = wexford_dmd
export PLATFORM = sky130hd
export NUM_CORES ?= 8

WINDOW_LENGTH ?= 20
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export VERILOG_TOP_PARAMS = WINDOW_LENGTH $(WINDOW_LENGTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# KIT VIEWS
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_DIR)/$(SRAM)_fast.lib

# SYNTHESIS
# The SystemVerilog front end reads the RTL's unpacked arrays. An empty adder
# map and -noabc keep Yosys from mapping adders to slow ripple chains.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Enable flops are clock gated before flop mapping, which the stock script
# has no hook for. The floorplan hook joins the new gates to the scan enable.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# FLOORPLAN
# Timing repair at the floorplan has no placement to work from, and on the
# detector's enables, each driving thousands of flops, it ran for many
# minutes without gain. The synthesis buffers are removed instead, and the
# floorplan hook buffers high-fanout nets by gain.
export REMOVE_ABC_BUFFERS = 1
-include $(BUILD_DIR)/floorplan/outline.mk
export FOOTPRINT_TCL = $(BUILD_DIR)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(BUILD_DIR)/floorplan/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The placer's congestion estimate counts every tile over a macro as
# overflowed and inflates cells for minutes to no effect. Channels are kept
# clear by soft blockages instead, and congestion is judged at global route.
# Timing-driven placement stalled in its first repair_design for over ten
# minutes at this size, so placement is driven by wire length and timing is
# repaired after it.
# At 0.55 the placer packed the logic into the central band between the
# SRAM rows at that density and left the east strip, the west band and the
# edges empty (run r1, runs/r1_placed.png), and detailed routing there did
# not converge. Cells and taps cover about 18% of the core outside the
# macros after placement (run r3), so 0.40 spreads them over most of it.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0

# Scan chains are stitched in placement order once cells have places, so the
# later legalization and repair see the chain wiring and its lockup latches.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# CLOCK TREE
# Port delays follow the built tree, so the SDC is read again after it and
# timing is repaired there. The hook before the tree builds the whole clk
# tree and hands only the other clocks to the tree builder in CTS_ARGS.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.15

# From the tree on, the flow reads its own SDC, which leaves the scan enable
# and test mode free. Repair keeps 20% below the slew and capacitance limits,
# because sign-off's extraction at ss read up to 2 ns of slew on nets that
# the placement estimates had passed (run r4).
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Setup is repaired to 0.2 ns above the target after the tree, because the
# slack of run r4 fell from +0.016 ns there to -0.956 ns after routing.
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/padding.tcl

# Raised derating on met1 and met2 (0.45 and 0.35, with 0.1 on met3) left
# global route of run r3 still removing overflow after 40 minutes, while the
# platform's 0.2 routed the same tree with no overflow in 27. The stock
# repair after global route, slew and capacitance included, ran 97 minutes
# in run r1. The hook after global route repairs timing alone, and then
# antennas with a margin, so the stock repairs of both are skipped. The
# stock antenna repair comes ahead of the hook, and the jumpers it put into
# the routes stopped the timing repair with EST-0104 (runs r5 and r6).
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed routing of run r3 stopped after iteration 3 with 4,978 violations
# and still falling (75,679, 47,335, 44,560 and 4,978 after passes 0 to 3),
# so it now runs until it converges, within a bound of 30 passes.
export DETAILED_ROUTE_END_ITERATION = 30

# Antennas are repaired by ORFS's rounds after detailed routing, in the
# router's own session, at most three rounds. Run r5 spent about two hours in
# four of them, so the routed-database stage took them over at commit
# 994641e; but its reroute in a session of its own then stayed at 544 to
# 2,183 violations on the routes of runs r6 and r9 (runs/15_run_r9.rst), and
# no run after r4 ended with a valid layout. Run r4, with these rounds,
# ended with one.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ROUTED DATABASE
# The repair on the routed database reads the routes' own extraction. On
# r4's routes it resized 70 cells and added 25 hold buffers, and its 2,413
# nets and two antenna rounds were routed again in about 2.3 hours at three
# threads (trial t4). route_fix reroutes a net whose pin loses its access
# point (DRT-1231) and tries again.
# The incremental reroute of the repaired nets did not converge on the routes
# of runs r6 and r10 (544 and 1,645 violations), so the stage routes every
# signal net again after the repair, which converged in trial rt3. There the
# clock nets were routed again too, and the new routes gave back part of the
# repair (setup -0.909 to -0.359 ns, hold -0.059 to -0.143 ns). The clock
# nets now keep their wires, and a second round repairs on the new routes.
# Run r12's second round left setup at -0.041 ns on three endpoints, so a
# third round repairs on the second round's routes.
export ROUTE_FIX_REPAIR = 1
export ROUTE_FIX_REPAIR_ROUNDS = 3
# Clock nets whose pins span more than this many um are routed again on met3
# and met4 in the first round (flow/clock_layers.tcl): 1,141 nets of r12's
# 2,313, which held 229 of the 241 mm of clock wire on met1 and met2.
export ROUTE_FIX_CLOCK_LIFT_UM = 50
# From the second round on, signal nets over the slew limit are lifted too,
# and so are nets whose pins span more than 200 um with a driver within
# 0.05 ns of failing setup.
export ROUTE_FIX_LIFT_SLOW_NETS = 1
export ROUTE_FIX_LIFT_SPAN_UM = 200
export ROUTE_FIX_LIFT_SLACK = 0.05
# The stage's own antenna rounds route incrementally after the diodes go in.
# On runs r6 and r9 that stayed at 544 to 2,183 violations, but in the ECO
# on r11 (trial e5) three such rounds converged after a full reroute and
# took 319 nets over the rule down to 7.
export ROUTE_FIX_ANTENNA_ROUNDS = 3
# Nets over the rule after those rounds get a buffer beside each violating
# pin (flow/antenna_buffers.tcl), in up to two rounds.
export ROUTE_FIX_ANTENNA_BUFFER_ROUNDS = 2
export ROUTE_FIX_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_8
export ROUTE_FIX_END_ITERATION = 30

# The stage extracts each corner with the kit's rules for it, as sign-off
# does: maximum RC at the slow corner, minimum at the fast one.
RCX_RULE_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export ROUTE_FIX_RCX_SLOW = $(RCX_RULE_DIR)/rules.openrcx.sky130A.max.calibre
export ROUTE_FIX_RCX_FAST = $(RCX_RULE_DIR)/rules.openrcx.sky130A.min.calibre

# CI
# CI legalizes the global placement without sizing or timing repair, so its
# hook after detailed placement only joins the port buffers to the supplies.
# The wire length improvement passes are skipped, because CI does not judge
# wire length.
ifeq ($(FLOW_VARIANT),ci)
export SKIP_REPORT_METRICS = 1
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
endif
