# ------------------------------------------------------------------
# own.mk   Project checks beside the sign-off command
# ------------------------------------------------------------------

OWN_DIR       ?= build/own
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_RESULTS  ?= build/flow/results/ihp-sg13g2/vwc/base
THREADS       ?= 4

PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_SRAMS      = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
OWN_LEFS       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(OWN_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)

PLACED_DEF    ?= $(FLOW_RESULTS)/3_place.def
FINAL_DEF     ?= $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: own-checks clock-report clock-report-estimate scan-shift scan-shift-placed \
        utilization power-sources macro-wells cell-count picture test-own

# Every check runs even when an earlier one fails
own-checks:
	$(MAKE) -k clock-report scan-shift reset-xcheck-rtl reset-xcheck-synth \
	    utilization power-sources macro-wells cell-count

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

CORNERS          = slow typ fast
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ  = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ  = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C

# The platform's extraction rules are nominal. The slow corner takes
# maximum RC and the fast corner minimum RC, 12% either side, which is
# the spread of the kit's minimum and maximum rule sets about their own
# nominal set. Those sets are not used themselves, because their total
# capacitance is about 2.5 times the platform's.
RC_RULES      = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RC_SCALE_slow = 1.12
RC_SCALE_typ  = 1.0
RC_SCALE_fast = 0.88

OWN_COMMA  := ,
OWN_EMPTY  :=
OWN_SPACE  := $(OWN_EMPTY) $(OWN_EMPTY)
corner_libs = $(subst $(OWN_SPACE),$(OWN_COMMA),$(strip $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
              $(foreach sram,$(OWN_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)))

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A sign-off run leaves its own SPEF of each corner. It is used when it
# is newer than the final DEF, else the layout is extracted here.
SIGNOFF_SPEF_DIR ?= build/signoff/vwc/parasitics
spef_of = $(if $(shell [ $(SIGNOFF_SPEF_DIR)/$(CELL_CORNER_$(1)).spef -nt $(FINAL_DEF) ] && echo newer),$(SIGNOFF_SPEF_DIR)/$(CELL_CORNER_$(1)).spef,$(OWN_DIR)/parasitics/$(1).spef)

.PHONY: parasitics
parasitics: $(foreach corner,$(CORNERS),$(call spef_of,$(corner)))

$(OWN_DIR)/parasitics/%.spef: $(FINAL_DEF) scripts/extract_rc.tcl
	@mkdir -p $(@D)
	RC_LEFS="$(OWN_LEFS)" RC_DEF=$(FINAL_DEF) RC_RULES=$(RC_RULES) RC_SCALE=$(RC_SCALE_$*) RC_SPEF=$@.part \
	    $(TIMER) scripts/extract_rc.tcl > $(@:.spef=.log) 2>&1 \
	    || { tail -n 20 $(@:.spef=.log); exit 1; }
	mv $@.part $@

# ------------------------------------------------------------------
# Clock insertion, skew and the video lane table
# ------------------------------------------------------------------

CLOCK_MODES = --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc
CLOCK_ARGS  = --lef $(OWN_LEFS) $(CLOCK_MODES) --timer "$(TIMER)" --jobs 3 \
              $(foreach corner,$(CORNERS),--corner $(corner)=$(call corner_libs,$(corner)))

clock-report: $(foreach corner,$(CORNERS),$(call spef_of,$(corner)))
	python3 scripts/clock_report.py --def $(FINAL_DEF) $(CLOCK_ARGS) --tree-built \
	    $(foreach corner,$(CORNERS),--spef $(corner)=$(call spef_of,$(corner))) \
	    --work $(OWN_DIR)/clock --lane-table $(OWN_DIR)

# Figures of an earlier stage, with parasitics estimated from the
# placement. The report fails, because nothing is extracted.
CLOCK_DEF        ?= $(PLACED_DEF)
CLOCK_TREE_BUILT ?=
clock-report-estimate:
	python3 scripts/clock_report.py --def $(CLOCK_DEF) $(CLOCK_ARGS) $(if $(CLOCK_TREE_BUILT),--tree-built) \
	    --estimate $(PLATFORM_DIR)/setRC.tcl --work $(OWN_DIR)/clock_estimate --lane-table $(OWN_DIR)/clock_estimate

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

scan-shift:
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains-from $(FINAL_DEF) --lef $(OWN_LEFS) \
	    --models $(SCAN_MODELS) --work $(OWN_DIR)/scan --threads $(THREADS) -- $(SCAN_SIM)

# The placed layout has no netlist file, so one is written from its DEF
$(OWN_DIR)/placed/vwc.v: $(PLACED_DEF)
	@mkdir -p $(@D)
	printf '%s\n' $(foreach lef,$(OWN_LEFS),"read_lef $(lef)") "read_def $(PLACED_DEF)" "write_verilog $@" \
	    > $(@D)/write_netlist.tcl
	$(TIMER) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

scan-shift-placed: $(OWN_DIR)/placed/vwc.v
	python3 scripts/scan_shift.py --netlist $(OWN_DIR)/placed/vwc.v --chains-from $(PLACED_DEF) --lef $(OWN_LEFS) \
	    --models $(SCAN_MODELS) --work $(OWN_DIR)/scan_placed --threads $(THREADS) -- $(SCAN_SIM)

# ------------------------------------------------------------------
# Utilization and IR-drop feed points
# ------------------------------------------------------------------

# The outline was sized at 62% of the placed design; the tree and hold
# repair add about two points after it, so the placed DEF is judged.
UTILIZATION_DEF ?= $(PLACED_DEF)
utilization:
	python3 scripts/utilization.py --def $(UTILIZATION_DEF) --lef $(OWN_LEFS) --limits signoff/vwc.toml

power-sources:
	python3 scripts/power_sources.py --def $(FINAL_DEF) --output signoff/vwc_power.toml

# ------------------------------------------------------------------
# Cell count against the planned size
# ------------------------------------------------------------------

cell-count: $(SYNTH_DIR)/vwc.v
	python3 scripts/cell_count.py --netlist $(SYNTH_DIR)/vwc.v --macros $(OWN_SRAMS) \
	    --expect-macros 12 --slots $(WINDOW_SLOTS)

# ------------------------------------------------------------------
# Well rules inside the SRAM macros
# ------------------------------------------------------------------

# The block's DRC sees the macros as black boxes, so the kit's well rules
# are run on each macro's whole layout here.
macro-wells:
	python3 scripts/macro_wells.py --gds $(foreach sram,$(OWN_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds) \
	    --work $(OWN_DIR)/macro_wells

# ------------------------------------------------------------------
# Tests of these checks
# ------------------------------------------------------------------

# The small test netlists run on cell models made from the kit's
# Liberty. The clock gate is left out there, so the project's own model
# stands in for it.
OWN_CELL_MODELS = $(OWN_DIR)/cells/sg13g2_cells.v

$(OWN_CELL_MODELS):
	@mkdir -p $(@D)
	$(call write_cell_models,$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib,$@.part)
	mv $@.part $@

test-own: $(OWN_CELL_MODELS)
	OWN_CELL_MODELS=$(OWN_CELL_MODELS) TIMER="$(TIMER)" SCAN_SIM="$(SCAN_SIM)" SCAN_MODELS="$(SCAN_MODELS)" \
	    python3 tests/test_own_checks.py
	python3 tests/test_views_check.py

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

PICTURE_PNG   ?= $(OWN_DIR)/vwc_routed.png
PICTURE_WIDTH ?= 1200

.PHONY: picture
picture:
	@mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_LEFS="$(OWN_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$(PICTURE_PNG) \
	    $(PICTURE_TOOL) flow/picture.tcl > $(OWN_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(OWN_DIR)/picture.log; exit 1; }
	@test -s $(PICTURE_PNG) || { echo "no picture written"; exit 1; }
