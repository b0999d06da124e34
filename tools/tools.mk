# ------------------------------------------------------------------
# tools.mk   Tool commands and rules included by the Makefile
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 4
FLOW_THREADS ?= 8

export OPENROAD_EXE := $(shell command -v $(PNR))

# ------------------------------------------------------------------
# Design inputs
# ------------------------------------------------------------------

TOP          ?= vwc
WINDOW_SLOTS ?= 20
RTL_FILES    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC     ?= constraints/func.sdc

KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB     ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS        ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIBS    ?= $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_DIR ?= build/synth

.PHONY: synth FORCE
synth: $(SYNTH_DIR)/vwc.v

# The parameter is kept in a file, so that a new value starts a new run.
$(SYNTH_DIR)/window_slots: FORCE
	@mkdir -p $(@D)
	@echo $(WINDOW_SLOTS) | cmp -s - $@ || echo $(WINDOW_SLOTS) > $@

$(SYNTH_DIR)/vwc.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_DIR)/window_slots
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) WINDOW_SLOTS=$(WINDOW_SLOTS) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------

# The router's tree builder spends skew on timing unless it is bounded.
# The bound is an option of its own, so the layout settings take it from
# here (CTS_ARGS in flow/config.mk).
export CTS_SKEW_ARGS = -max_skew 0.40

FLOW_CONFIG  ?= flow/config.mk
FLOW_WORK    ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/vwc/base
FLOW_MAKE     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
                WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
                -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-netlist place cts grt route finish
# The flow is told that its netlist is old (-o), so it never sees a change
# of its inputs by date. Their content is hashed instead, and a change
# removes every stage result, which makes the flow start again from the
# floorplan.
FLOW_INPUTS = $(SYNTH_DIR)/vwc.v $(FUNC_SDC) $(FLOW_CONFIG) $(sort $(wildcard flow/*.tcl constraints/*.sdc))
FLOW_STAGES = $(FLOW_WORK)/results/ihp-sg13g2/vwc $(FLOW_WORK)/logs/ihp-sg13g2/vwc \
              $(FLOW_WORK)/reports/ihp-sg13g2/vwc $(FLOW_WORK)/objects/ihp-sg13g2/vwc

flow-netlist: $(SYNTH_DIR)/vwc.v
	@test -n "$(OPENROAD_EXE)" || { echo "$(PNR) is not on the path"; exit 1; }
	mkdir -p $(FLOW_WORK)
	sha256sum $(FLOW_INPUTS) > $(FLOW_WORK)/inputs.new
	cmp -s $(FLOW_WORK)/inputs.new $(FLOW_WORK)/inputs.sha || { rm -rf $(FLOW_STAGES); mv $(FLOW_WORK)/inputs.new $(FLOW_WORK)/inputs.sha; }
	mkdir -p $(FLOW_RESULTS)
	cmp -s $(SYNTH_DIR)/vwc.v $(FLOW_RESULTS)/1_2_yosys.v || cp $(SYNTH_DIR)/vwc.v $(FLOW_RESULTS)/1_2_yosys.v
	cmp -s $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc || cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

place: flow-netlist
	$(FLOW_MAKE) place

cts: flow-netlist
	$(FLOW_MAKE) cts

grt: flow-netlist
	$(FLOW_MAKE) grt

route: flow-netlist
	$(FLOW_MAKE) route

finish: flow-netlist
	$(FLOW_MAKE) finish

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

BENCH_TOP   ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SEED        ?= 1
PLUSARGS    ?=
SRAM_MODELS ?= $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SRAM_MODELS)

.PHONY: sim-rtl sim-synth
sim-rtl:
	$(SIM) sim $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) --threads $(THREADS) $(PLUSARGS)

# The netlist starts from unknown values and runs without delays.
sim-synth: $(SYNTH_DIR)/vwc.v
	$(SIM) sim -nospecify $(CELL_MODELS) rtl/vwc_pkg.sv $(SYNTH_DIR)/vwc.v $(BENCH_FILES) \
	    --top $(BENCH_TOP) --seed $(SEED) --threads $(THREADS) $(PLUSARGS)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_BUDGET   ?= 3600
EQUIV_GOLDEN_X ?= free
comma          := ,
space          := $(subst ,, )

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. Scan
# outputs are taken off both designs once the chains are stitched.
define equiv_recipe
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G WINDOW_SLOTS=$(WINDOW_SLOTS) --ignore-assertions \
	    $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_REMOVED)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(CELL_LIB) $(SRAM_LIBS)))|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -n 5 equiv.log; exit $$status; }
endef

.PHONY: equiv-synth equiv-routed

equiv-synth: EQUIV_DIR     = $(SYNTH_DIR)/equiv
equiv-synth: EQUIV_NETLIST = $(SYNTH_DIR)/vwc.v
equiv-synth: EQUIV_REMOVED =
equiv-synth: $(SYNTH_DIR)/vwc.v
	$(equiv_recipe)

equiv-routed: EQUIV_DIR     = $(FLOW_WORK)/equiv
equiv-routed: EQUIV_NETLIST = $(FLOW_RESULTS)/6_final.v
equiv-routed: EQUIV_REMOVED = scan_out
equiv-routed: $(FLOW_RESULTS)/6_final.v
	$(equiv_recipe)

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

# The bench starts every register unknown, holds each reset for its
# minimum length with all clocks running, and samples the outputs.
XCHECK_BENCH     ?= tests/reset_xcheck_tb.sv
XCHECK_RTL       ?= $(RTL_FILES)
XCHECK_DIR       ?= build/own/xcheck
XCHECK_SIM_RTL    = $(SIM) sim -nospecify $(CELL_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) \
                    --top reset_xcheck_tb --seed $(SEED) --threads $(THREADS)
XCHECK_SIM_SYNTH  = $(SIM) sim -nospecify $(CELL_MODELS) $(SYNTH_DIR)/vwc.v $(XCHECK_BENCH) \
                    --top reset_xcheck_tb --seed $(SEED) --threads $(THREADS)

.PHONY: reset-xcheck-rtl reset-xcheck-synth
reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --name RTL --log $(XCHECK_DIR)/rtl.log -- $(XCHECK_SIM_RTL)

reset-xcheck-synth: $(SYNTH_DIR)/vwc.v
	python3 scripts/reset_xcheck.py --name "synthesized netlist" --log $(XCHECK_DIR)/synth.log -- $(XCHECK_SIM_SYNTH)

# ------------------------------------------------------------------
# Views for chip integration
# ------------------------------------------------------------------

VIEWS_DIR           ?= build/views
VIEW_WORK            = $(VIEWS_DIR)/work
VIEW_ODB             = $(FLOW_RESULTS)/6_final.odb
VIEW_LAYOUT          = $(foreach kind,odb def v gds,$(FLOW_RESULTS)/6_final.$(kind))
VIEW_MODES           = func shift
VIEW_PORTS           = vin0 vin1 vin2
VIEW_READBACK_CORNER = slow

# The views are read back in the open timer from the netlist, as the
# chip's tools read them, with nothing of the layout tool's database.
VIEW_TIMER          ?= sta

# Layout results are made by the flow only where they are missing. CI
# runs its routed checks side by side once the flow has finished, and a
# check that started the flow again would rewrite the others' inputs.
$(VIEW_LAYOUT) &:
	$(MAKE) finish

view_libs    = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
               $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)
view_corners = VIEW_CORNERS="$(1)" $(foreach corner,$(1),VIEW_LIBS_$(corner)="$(call view_libs,$(corner))" \
               VIEW_SPEF_$(corner)=$(call spef_of,$(corner)))
view_model   = $(VIEWS_DIR)/vwc_$(1)_$(CELL_CORNER_$(2)).lib
view_session = VIEW_ODB=$(VIEW_ODB) VIEW_WORK=$(VIEW_WORK) $(2) \
               $(PNR) -no_init -no_splash -exit -threads $(THREADS) scripts/views.tcl > $(VIEW_WORK)/$(1).log 2>&1 \
               || { tail -n 20 $(VIEW_WORK)/$(1).log; exit 1; }

.PHONY: views view-lanes

# The lane tables are handed off while a clock target is still missed,
# so only a table that the clock report did not write stops the views.
view-lanes: parasitics
	rm -f $(foreach port,$(VIEW_PORTS),$(OWN_DIR)/lane_skew_$(port).csv)
	$(MAKE) clock-report || echo "views: the clock report failed, and its lane tables are handed off as measured"

# The constraints of each mode are written in one session with every
# corner, so that each port budget refers to the register nearest the
# mean clock arrival at all of them. Each timing model is written in a
# session of its own, because with several corners loaded every model
# takes the slow delays.
views: $(VIEW_LAYOUT) parasitics view-lanes
	@test -n "$(OPENROAD_EXE)" || { echo "$(PNR) is not on the path"; exit 1; }
	rm -rf $(VIEW_WORK) $(wildcard $(VIEWS_DIR)/vwc*)
	mkdir -p $(VIEW_WORK)
	$(call view_session,abstract,VIEW_LEF=$(VIEWS_DIR)/vwc.lef VIEW_NETLIST=$(VIEWS_DIR)/vwc.v)
	$(foreach mode,$(VIEW_MODES),$(call view_session,vwc_$(mode),$(call view_corners,$(CORNERS)) \
	    VIEW_SDC=constraints/$(mode).sdc VIEW_SDC_OUT=$(VIEWS_DIR)/vwc_$(mode).sdc \
	    VIEW_SETUP=$(VIEW_WORK)/vwc_$(mode)_source.txt);)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS), \
	    $(call view_session,vwc_$(mode)_$(corner),$(call view_corners,$(corner)) \
	    VIEW_SDC=constraints/$(mode).sdc VIEW_LIB=$(call view_model,$(mode),$(corner)));))
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/vwc.gds
	$(foreach corner,$(CORNERS),cp $(call spef_of,$(corner)) $(VIEWS_DIR)/vwc_$(CELL_CORNER_$(corner)).spef;)
	$(foreach port,$(VIEW_PORTS),cp $(OWN_DIR)/lane_skew_$(port).csv $(VIEWS_DIR)/vwc_lane_skew_$(port).csv;)
	failed=0; $(foreach mode,$(VIEW_MODES), \
	    VIEW_WORK=$(VIEW_WORK) VIEW_NETLIST=$(VIEWS_DIR)/vwc.v VIEW_LIBS="$(call view_libs,$(VIEW_READBACK_CORNER))" \
	    VIEW_SPEF=$(VIEWS_DIR)/vwc_$(CELL_CORNER_$(VIEW_READBACK_CORNER)).spef VIEW_SDC=$(VIEWS_DIR)/vwc_$(mode).sdc \
	    VIEW_SETUP=$(VIEW_WORK)/vwc_$(mode)_source.txt \
	    VIEW_MODELS="$(foreach corner,$(CORNERS),$(call view_model,$(mode),$(corner)))" \
	    $(if $(filter func,$(mode)),VIEW_LEF=$(VIEWS_DIR)/vwc.lef VIEW_CORNERS="$(CORNERS)" \
	        VIEW_LANES="$(foreach port,$(VIEW_PORTS),$(VIEWS_DIR)/vwc_lane_skew_$(port).csv)") \
	    $(VIEW_TIMER) -no_init -exit -threads $(THREADS) scripts/views_check.tcl > $(VIEW_WORK)/readback_$(mode).log 2>&1 \
	    || failed=1; grep -E "^(load|constraints|abstract|lanes|FAIL|Error|views_check)" $(VIEW_WORK)/readback_$(mode).log;) \
	test $$failed -eq 0
	ls -l $(VIEWS_DIR)

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# Extraction, the clock report and the placed netlist run in batch in
# the router's own timer.
TIMER        ?= $(PNR) -no_init -no_splash -exit -threads 1

# The router has no -gui mode and its save_image writes nothing, so the
# layout picture is drawn by OpenROAD.
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash

# The shift bench runs on the kit's cell models, from unknown values and
# without delays. The check appends -f with its sources and plusargs and
# fills in @THREADS@.
SCAN_MODELS  ?= $(CELL_MODELS)
SCAN_SIM     ?= $(SIM) sim -nospecify --top scan_shift_tb --threads @THREADS@

# Cell models of the checks' small test netlists, written from Liberty
write_cell_models = yosys -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"
