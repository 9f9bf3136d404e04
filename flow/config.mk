# OpenROAD-flow-scripts configuration of fieldfare_hpf; VARIANT is base or reduced

export DESIGN_NAME = fieldfare_hpf
export DESIGN_NICKNAME = fieldfare_hpf
export PLATFORM = sky130hd

export VARIANT ?= base
export FLOW_VARIANT = $(VARIANT)
ifeq ($(filter $(VARIANT),base reduced),)
  $(error VARIANT must be base or reduced, not '$(VARIANT)')
endif

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
VIEWS_DIR = $(PROJECT_DIR)/build/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export NUM_CORES ?= 8
export OR_SEED = 7

# Macro views: antenna and slew copies made by scripts/views/sram_views.py
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners as sign-off times them; the SRAM has its typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Constraints: the functional SDC with scan_en and test_mode left free, so
# that shift paths are repaired too. The hooks read it again under its own name.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FIELDFARE_SDC = $(SDC_FILE)
export FLOW_FREE_TEST_PINS = 1

# Estimates before detailed routing take, at each corner, the wire and cut
# resistances of sign-off's extraction (flow/layer_rc.tcl): the platform's
# table has about half the slow corner's met1 and met2 resistance
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Synthesis
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files: design.json is missing or lists none)
endif
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

# Yosys maps against the typical library, so ABC gets the period scaled by
# the slow-to-typical delay ratio (1.68, see constraints/func.sdc): 12.475 / 1.68.
# The speed script leaves fewer and larger cells than the area script, whose
# buffering and sizing broke the logic into 17,000 nand2_1 (54,546 cells
# against 35,500 at HEAD_DEPTH 8). Without -noabc and with the platform's
# adder map, the 32-bit sequence counters became ripple chains 1.2 ns short.
export ABC_CLOCK_PERIOD_IN_PS = 7425
export ABC_AREA = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Enable flops would become sedfxtp at scan replacement, which costs about
# twice the setup time of sdfxtp; a mux ahead of a plain flop scans better
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Hierarchy keeps bank-local registers apart and gives cells their unit's
# name; units under 400 NAND2 equivalents are flattened into their parent
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# The reduced outline implements the frozen netlist: the base's, with its
# scan chains, derived by flow/frozen.tcl. Its pins come from the base's pin file.
ifeq ($(VARIANT),reduced)
  export FROZEN_NETLIST ?= $(PROJECT_DIR)/build/frozen/fieldfare_hpf.v
  export FROZEN_CHAINS = $(dir $(FROZEN_NETLIST))scan_chains.txt
  export SYNTH_NETLIST_FILES = $(FROZEN_NETLIST)
  export BASE_PINS ?= $(PROJECT_DIR)/flow/pins/fieldfare_hpf_base.pins
endif

# Floorplan: sizes come from flow/outline.tcl alone
export DIE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl $(VARIANT) die_area)
export CORE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl $(VARIANT) core_area)
ifeq ($(strip $(DIE_AREA)),)
  $(error flow/outline.tcl gave no outline; run 'tclsh flow/outline.tcl $(VARIANT) summary')
endif
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# Placement: 0.55 leaves room in every region for the tree and repair
# buffers under the 60% budget
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/synchronizers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/density.tcl

# Scan chains are stitched by location after global placement, so that
# repair_design buffers the new nets and detailed placement legalizes them
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl

# Clock tree: the stock builder for the registers, then the SRAM clock pins
# on its leaves and a buffer at each clock pin; timing is repaired in
# POST_CTS_TCL once port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# The 64 head-buffer clock gates form the builder's macro tree. Clustered
# over the whole die (its default diameter here was 1,417 um) their wires
# broke the 0.75 ns slew limit; groups of four within 250 um kept it at
# 0.51 ns. Non-default rules on the tree nets blocked global routing where
# gated leaves meet the SRAM read pins, so the tree takes the default rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -macro_clustering_size 4 -macro_clustering_max_diameter 250 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold is repaired to 50 ps beyond the SDC's uncertainty. A 0.10 ns margin
# put 466 hold cells (4,664 um2) into the west strip, most on the cluster
# inputs, which took that region to 70.2% against its 70% budget (run
# r23); sign-off's hold was then +0.07 ns, and the ECO stage repairs hold
# on the extraction that sign-off uses.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Routing: signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# Gcells that cross a macro's long edge have no vertical capacity, so each
# net to a pin on that edge counts one overflow there (about 200 in both
# outlines, run r11). The detailed router reaches those pins from outside
# the macro, so global routing goes on with that residue.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Route stage: global route; the flow's repair of slew, capacitance and
# timing on global-route parasitics; antenna repair (jumpers, then diodes);
# slew, capacitance, setup and hold repair again, each followed by an
# incremental route (flow/route_repair.tcl); then the detailed route. The
# repair after the diodes is the one that counts, since the diodes broke
# what the first had repaired (run r20). The first stays because without
# it the antenna repair stopped on its last round with EST-0104 (inconsistent
# parasitics state). Without any repair on global-route parasitics the
# routed base had single wires of 4 mm with 4.9 ns of slew (run r16).
export SKIP_INCREMENTAL_REPAIR = 0
# The router's own choices leave antenna nets that global routing did not
# show (32 at global route, 77 after detailed routing in run r23), so the
# repair after detailed routing runs too, at most three rounds; each round
# reroutes the block's first passes.
export SKIP_ANTENNA_REPAIR = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# In the reduced outline one round: in run r26 its first round took the
# antenna nets from 84 to 19 and the detailed route back to 0 violations in
# 35 minutes, while its second round held one routing violation through 53
# iterations (over 1.5 hours) and had not ended when the session stopped.
ifeq ($(VARIANT),reduced)
  export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
endif
