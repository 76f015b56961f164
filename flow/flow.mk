# =============================================================================
# flow.mk - synthesis and physical stages of each SCU level
# =============================================================================

FLOW_DIR   ?= flow
BUILD_ROOT ?= build
NUM_CORES  ?= 8
RTL_DIR    ?= rtl

export NUM_CORES

STAGE        = $(FLOW_DIR)/stage.sh
OPENROAD_RUN = openroad -exit -no_init -threads $(NUM_CORES)

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         = RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LAYER_RC  = $(PLATFORM_DIR)/setRC.tcl

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM = offscreen

stage_env = DESIGN=$(1) FLOW=$(FLOW_DIR)/$(1) BUILD=$(BUILD_ROOT)/$(1) COMMON=$(FLOW_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The ORFS work folder is cleared first, because its own make goes by dates
# and would keep a netlist that the changed settings no longer describe.

synth-%:
	$(STAGE) $(BUILD_ROOT)/$*/synth.sha \
	  "$(shell $(FLOW_DIR)/rtl_files.sh $* $(RTL_DIR)) $(FLOW_DIR)/rtl_files.sh $(FLOW_DIR)/$*/config.mk $(FLOW_DIR)/$*/constraints/func.sdc" \
	  "$(BUILD_ROOT)/$*/1_synth.v $(BUILD_ROOT)/$*/reports/synth_stat.txt" \
	  sh -c 'rm -rf $(BUILD_ROOT)/$*/orfs && \
	         $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	           DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$*/config.mk) \
	           VERILOG_FILES="$(abspath $(shell $(FLOW_DIR)/rtl_files.sh $* $(RTL_DIR)))" \
	           WORK_HOME=$(abspath $(BUILD_ROOT)/$*/orfs) synth && \
	         mkdir -p $(BUILD_ROOT)/$*/reports && \
	         cp $(BUILD_ROOT)/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $(BUILD_ROOT)/$*/1_synth.v && \
	         cp $(BUILD_ROOT)/$*/orfs/reports/ihp-sg13g2/$*/base/synth_stat.txt $(BUILD_ROOT)/$*/reports/'

# -----------------------------------------------------------------------------
# Floorplan with scan replacement, and power grid
# -----------------------------------------------------------------------------

floorplan-%: synth-%
	$(STAGE) $(BUILD_ROOT)/$*/floorplan.sha \
	  "$(BUILD_ROOT)/$*/1_synth.v $(FLOW_DIR)/$*/floorplan.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/libraries.tcl" \
	  "$(BUILD_ROOT)/$*/2_floorplan.odb" \
	  env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/2_floorplan.log $(FLOW_DIR)/$*/floorplan.tcl

pdn-%: floorplan-%
	$(STAGE) $(BUILD_ROOT)/$*/pdn.sha \
	  "$(BUILD_ROOT)/$*/2_floorplan.odb $(FLOW_DIR)/$*/pdn.tcl $(FLOW_DIR)/libraries.tcl" \
	  "$(BUILD_ROOT)/$*/3_pdn.odb" \
	  env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/3_pdn.log $(FLOW_DIR)/$*/pdn.tcl

# -----------------------------------------------------------------------------
# Placement and gate
# -----------------------------------------------------------------------------

# The gate reads the placed block in each mode and fails the target on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.

place-%: pdn-%
	$(STAGE) $(BUILD_ROOT)/$*/place.sha \
	  "$(BUILD_ROOT)/$*/3_pdn.odb $(FLOW_DIR)/$*/place.tcl $(FLOW_DIR)/$*/padding.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/libraries.tcl" \
	  "$(BUILD_ROOT)/$*/4_place.odb" \
	  env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/4_place.log $(FLOW_DIR)/$*/place.tcl
	$(STAGE) $(BUILD_ROOT)/$*/gate.sha \
	  "$(BUILD_ROOT)/$*/4_place.odb $(FLOW_DIR)/$*/check_gate.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/$*/constraints/shift.sdc $(FLOW_DIR)/libraries.tcl" \
	  "$(BUILD_ROOT)/$*/reports/gate_func.rpt $(BUILD_ROOT)/$*/reports/gate_shift.rpt" \
	  sh -c 'for mode in func shift; do \
	           env $(call stage_env,$*) GATE_DB=$(BUILD_ROOT)/$*/4_place.odb \
	               GATE_SDC=$(FLOW_DIR)/$*/constraints/$$mode.sdc \
	               GATE_REPORT=$(BUILD_ROOT)/$*/reports/gate_$$mode.rpt \
	               $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/gate_$$mode.log $(FLOW_DIR)/$*/check_gate.tcl || exit 1; \
	         done'

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

cts-%: place-%
	$(STAGE) $(BUILD_ROOT)/$*/cts.sha \
	  "$(BUILD_ROOT)/$*/4_place.odb $(FLOW_DIR)/$*/cts.tcl $(FLOW_DIR)/$*/padding.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/clock_balance.tcl" \
	  "$(BUILD_ROOT)/$*/5_cts.odb" \
	  env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/5_cts.log $(FLOW_DIR)/$*/cts.tcl

# -----------------------------------------------------------------------------
# Routing and layout
# -----------------------------------------------------------------------------

groute-%: cts-%
	$(STAGE) $(BUILD_ROOT)/$*/groute.sha \
	  "$(BUILD_ROOT)/$*/5_cts.odb $(FLOW_DIR)/$*/groute.tcl $(FLOW_DIR)/$*/padding.tcl $(FLOW_DIR)/$*/summary.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/clock_layers.tcl" \
	  "$(BUILD_ROOT)/$*/6_1_groute.odb" \
	  env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/6_1_groute.log $(FLOW_DIR)/$*/groute.tcl

route-%: groute-%
	$(STAGE) $(BUILD_ROOT)/$*/route.sha \
	  "$(BUILD_ROOT)/$*/6_1_groute.odb $(FLOW_DIR)/$*/route.tcl $(FLOW_DIR)/$*/padding.tcl $(FLOW_DIR)/$*/summary.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/eco_lib.tcl" \
	  "$(BUILD_ROOT)/$*/6_route.odb" \
	  env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/6_route.log $(FLOW_DIR)/$*/route.tcl

# The KLayout technology names its LEFs relative to the DEF's folder, or the
# streamed layout loses its vias with only a warning. The SRAM's LEF also
# declares the cells of its bit-cell kit, which no design places and its GDS
# does not hold, so they may stay empty.
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
# Parasitics are extracted as sign-off extracts them (extract.tcl), with
# the kit's OpenRCX rules.
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

final-%: route-%
	$(STAGE) $(BUILD_ROOT)/$*/final.sha \
	  "$(BUILD_ROOT)/$*/6_route.odb $(FLOW_DIR)/$*/final.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/$*/summary.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/libraries.tcl" \
	  "$(BUILD_ROOT)/$*/6_final.odb $(BUILD_ROOT)/$*/6_final.def $(BUILD_ROOT)/$*/6_final.v $(BUILD_ROOT)/$*/6_final.gds \
	   $(BUILD_ROOT)/$*/6_final_slow.spef $(BUILD_ROOT)/$*/6_final_fast.spef" \
	  sh -c 'env $(call stage_env,$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/6_final.log $(FLOW_DIR)/$*/final.tcl && \
	         $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	           --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD_ROOT)/$*/klayout.lyt \
	           --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(BUILD_ROOT)/$* \
	           --map-files $(PLATFORM_DIR)/sg13g2.map && \
	         GDS_ALLOW_EMPTY='"'"'RM_IHPSG13_2P_BITKIT_.*'"'"' \
	         klayout -zz -rd design_name=$* -rd in_def=$(BUILD_ROOT)/$*/6_final.def \
	           -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	           -rd tech_file=$(BUILD_ROOT)/$*/klayout.lyt -rd out_file=$(BUILD_ROOT)/$*/6_final.gds \
	           -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_ROOT)/$*/6_final_gds.log 2>&1'

# -----------------------------------------------------------------------------
# Timing ECO on the routed block
# -----------------------------------------------------------------------------

# The ECO's database is the partition's signed-off layout and the source of
# its hand-off views. It runs two rounds of repair, each on the parasitics
# that the round before extracted (eco.tcl), then puts back on Metal4 and
# Metal5 the clock trunks that the rounds rerouted below them, and clears the
# router's markers in a last session (trunk_repair.tcl).
eco-%: final-%
	$(STAGE) $(BUILD_ROOT)/$*/eco.sha \
	  "$(BUILD_ROOT)/$*/6_final.odb $(BUILD_ROOT)/$*/6_final_slow.spef $(BUILD_ROOT)/$*/6_final_fast.spef $(FLOW_DIR)/$*/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/$*/padding.tcl $(FLOW_DIR)/$*/summary.tcl $(FLOW_DIR)/$*/constraints/func.sdc $(FLOW_DIR)/$*/constraints/shift.sdc $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/trunk_repair.tcl $(FLOW_DIR)/clock_layers.tcl" \
	  "$(BUILD_ROOT)/$*/7_eco.odb $(BUILD_ROOT)/$*/7_eco.def $(BUILD_ROOT)/$*/7_eco.v $(BUILD_ROOT)/$*/7_eco.spef $(BUILD_ROOT)/$*/7_eco.gds \
	   $(BUILD_ROOT)/$*/7_eco_slow.spef $(BUILD_ROOT)/$*/7_eco_fast.spef" \
	  sh -c 'env $(call stage_env,$*) ECO_IN=6_final ECO_OUT=7_eco_1 \
	           $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/7_eco_1.log $(FLOW_DIR)/$*/eco.tcl && \
	         env $(call stage_env,$*) ECO_IN=7_eco_1 ECO_OUT=7_eco_2 \
	           $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/7_eco_2.log $(FLOW_DIR)/$*/eco.tcl && \
	         env $(call stage_env,$*) TRUNK_STEP=route TRUNK_IN=7_eco_2 TRUNK_OUT=7_eco_3 \
	           $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/7_eco_3.log $(FLOW_DIR)/trunk_repair.tcl && \
	         env $(call stage_env,$*) TRUNK_STEP=clean TRUNK_IN=7_eco_3 TRUNK_OUT=7_eco \
	           $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/7_eco.log $(FLOW_DIR)/trunk_repair.tcl && \
	         $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	           --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD_ROOT)/$*/7_eco_klayout.lyt \
	           --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(BUILD_ROOT)/$* \
	           --map-files $(PLATFORM_DIR)/sg13g2.map && \
	         GDS_ALLOW_EMPTY='"'"'RM_IHPSG13_2P_BITKIT_.*'"'"' \
	         klayout -zz -rd design_name=$* -rd in_def=$(BUILD_ROOT)/$*/7_eco.def \
	           -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	           -rd tech_file=$(BUILD_ROOT)/$*/7_eco_klayout.lyt -rd out_file=$(BUILD_ROOT)/$*/7_eco.gds \
	           -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_ROOT)/$*/7_eco_gds.log 2>&1'
