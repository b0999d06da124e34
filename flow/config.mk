# ------------------------------------------------------------------
# config.mk   Place-and-route settings of vwc on ihp-sg13g2
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and inputs
# ------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = vwc
export DESIGN_NICKNAME = vwc

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export WORK_HOME           ?= $(REPO_DIR)/build/flow
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/vwc.v
export SDC_FILE            ?= $(REPO_DIR)/constraints/func.sdc

# The flow unsets SDC_FILE after synthesis, so hooks read this name.
export VWC_FUNC_SDC = $(SDC_FILE)

# Eight threads, because the machine is shared with other runs
export NUM_CORES = 8

# ------------------------------------------------------------------
# SRAM macros, slow corner for setup and fast corner for hold
# ------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The core holds the placed cells and the macros at 62 % utilization,
# 6395 sites by 541 rows, with its edges on the site and row grid. The
# die is about 20 um larger on each side, to the next row or site.
export DIE_AREA  = 0     0     3109.92 2090.34
export CORE_AREA = 20.16 22.68 3089.76 2067.66

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# The floorplan script places the macros, so the macro placer only
# checks them. Its soft blockages over the channels are removed.
export MACRO_PLACE_HALO     = 12 2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl

# Flops take their scan twins before the grid is built
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H           = Metal3
export IO_PLACER_V           = Metal2

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched from the placed flops' locations, before
# repair_design buffers scan_en and the long scan nets.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_def.tcl

# ------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------

# The clock script builds the core_clk trunk and H-tree, the vout_clk
# spine and the capture branches, and adds the nets below them to
# CTS_ARGS. The IHP Liberty limits fanout to 8, which binds the tree
# leaves too. CTS_SKEW_ARGS, where the tool settings give it, bounds the
# skew of the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS    = -sink_clustering_size 8 $(CTS_SKEW_ARGS)

# Repair after the tree runs in the hook, with the constraints read
# again once the tree is built, so that port budgets see the real
# clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Hold into the SRAM inputs needs a margin. At 0.1 ns an output FIFO
# data pin missed by 0.03 ns once routed, because the SRAM clock pins
# hang on leaves up to 330 um away and their wires grow in routing.
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The flow's own antenna repair after global routing is replaced by
# one with a margin
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/antennas.tcl

# Slew, load and hold misses left by routing are mended on the routed
# database
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/eco_route.tcl

# Decap cells break the Metal1 spacing rule M1.b, so only fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
