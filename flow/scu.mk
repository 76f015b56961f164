# =============================================================================
# scu.mk - top-level stages and the partition's abstract views
# =============================================================================

TOP_BUILD   = $(BUILD_ROOT)/scu
LINK_BUILD  = $(BUILD_ROOT)/scu_link
LINK_VIEWS ?= $(LINK_BUILD)/views
TOP_RUN     = openroad -exit -no_init -threads 4
ROUTE_RUN   = openroad -exit -no_init -threads 8
SCU_RTL     = $(sort $(wildcard $(RTL_DIR)/*.sv))
TOP_SUMMARY = $(FLOW_DIR)/scu/summary.tcl $(FLOW_DIR)/../scripts/utilization.tcl

TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# The top is placed, routed and balanced against the views of the
# partition's ECO database, the layout handed over, so that its clk_core tree
# allows for the insertion delay that the routed partition has. Balanced
# against the clock-tree database's views, the top missed hold by up to
# 0.97 ns in sign-off (R21).
LINK_PNR_VIEWS = $(LINK_VIEWS)
link_files     = $(1)/scu_link.lef $(1)/scu_link_slow.lib $(1)/scu_link_fast.lib
link_lefs      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(1)/scu_link.lef
link_slow_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(1)/scu_link_slow.lib
link_fast_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(1)/scu_link_fast.lib
LINK_FILES     = $(call link_files,$(LINK_PNR_VIEWS))
TOP_CELL_LEFS  = $(call link_lefs,$(LINK_VIEWS))

top_env = DESIGN=scu FLOW=$(FLOW_DIR)/scu BUILD=$(TOP_BUILD) COMMON=$(FLOW_DIR) \
          CELL_LEFS="$(call link_lefs,$(1))" SLOW_LIBS="$(call link_slow_libs,$(1))" \
          FAST_LIBS="$(call link_fast_libs,$(1))"

# PORT_LEVEL=yes levels the top's port registers in the tree stage
# (flow/scu/cts.tcl, runs/r50_port_level.rst); the default leaves it out.
PORT_LEVEL ?= no

# The partition's views are built first unless LINK_DEPS is no, which lets the
# top's stages run on views already in place.
LINK_DEPS ?= yes
ifeq ($(LINK_DEPS),yes)
TOP_VIEWS       = abstract-scu_link
TOP_PNR_VIEWS   = abstract-scu_link
endif

.PHONY: synth-scu floorplan-scu pdn-scu place-scu cts-scu groute-scu route-scu final-scu eco-chain-scu close-scu eco-scu \
        abstract-scu_link

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# LEF and Liberty of the partition, one openroad session a corner. With
# several corners loaded, the fast view would take the slow clock-to-output.
# The views carry the partition's insertion delay, against which the top's
# tree is balanced.
LINK_SDC      = $(FLOW_DIR)/scu_link/constraints/func.sdc
LINK_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
abstract_env  = LINK_DB=$(LINK_BUILD)/$(1).odb LINK_STAGE=$(2) LINK_SDC=$(LINK_SDC) \
                LINK_VIEWS=$(3) COMMON=$(FLOW_DIR)
abstract_in   = $(LINK_BUILD)/$(1).odb $(LINK_SDC) $(FLOW_DIR)/scu/abstract.tcl $(FLOW_DIR)/extract.tcl \
                $(FLOW_DIR)/clock_balance.tcl

abstract-scu_link: eco-scu_link
	mkdir -p $(LINK_VIEWS)
	$(STAGE) $(LINK_VIEWS)/slow.sha "$(call abstract_in,7_eco)" \
	  "$(LINK_VIEWS)/scu_link_slow.lib $(LINK_VIEWS)/scu_link_ports_slow.txt $(LINK_VIEWS)/scu_link.lef" \
	  env $(call abstract_env,7_eco,eco,$(LINK_VIEWS)) CORNER=slow LIBS="$(SLOW_LIBS)" \
	  $(TOP_RUN) -log $(LINK_VIEWS)/slow.log $(FLOW_DIR)/scu/abstract.tcl
	$(STAGE) $(LINK_VIEWS)/typ.sha "$(call abstract_in,7_eco)" \
	  "$(LINK_VIEWS)/scu_link_typ.lib $(LINK_VIEWS)/scu_link_ports_typ.txt" \
	  env $(call abstract_env,7_eco,eco,$(LINK_VIEWS)) CORNER=typ LIBS="$(LINK_TYP_LIBS)" \
	  $(TOP_RUN) -log $(LINK_VIEWS)/typ.log $(FLOW_DIR)/scu/abstract.tcl
	$(STAGE) $(LINK_VIEWS)/fast.sha "$(call abstract_in,7_eco)" \
	  "$(LINK_VIEWS)/scu_link_fast.lib $(LINK_VIEWS)/scu_link_ports_fast.txt" \
	  env $(call abstract_env,7_eco,eco,$(LINK_VIEWS)) CORNER=fast LIBS="$(FAST_LIBS)" \
	  $(TOP_RUN) -log $(LINK_VIEWS)/fast.log $(FLOW_DIR)/scu/abstract.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-scu:
	$(STAGE) $(TOP_BUILD)/synth.sha \
	  "$(SCU_RTL) $(FLOW_DIR)/scu/config.mk $(FLOW_DIR)/scu/canonicalize.tcl $(FLOW_DIR)/scu/constraints/func.sdc" \
	  "$(TOP_BUILD)/1_synth.v $(TOP_BUILD)/reports/synth_stat.txt" \
	  sh -c 'orfs="$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 \
	               DESIGN_CONFIG=$(abspath $(FLOW_DIR)/scu/config.mk) \
	               WORK_HOME=$(abspath $(TOP_BUILD)/orfs)" && \
	         $$orfs clean_synth && \
	         $$orfs $(abspath $(TOP_BUILD)/orfs/results/ihp-sg13g2/scu/base/1_2_yosys.v) && \
	         mkdir -p $(TOP_BUILD)/reports && \
	         cp $(TOP_BUILD)/orfs/results/ihp-sg13g2/scu/base/1_2_yosys.v $(TOP_BUILD)/1_synth.v && \
	         cp $(TOP_BUILD)/orfs/reports/ihp-sg13g2/scu/base/synth_stat.txt $(TOP_BUILD)/reports/'

# -----------------------------------------------------------------------------
# Floorplan with scan replacement, and power grid
# -----------------------------------------------------------------------------

floorplan-scu: synth-scu $(TOP_PNR_VIEWS)
	$(STAGE) $(TOP_BUILD)/floorplan.sha \
	  "$(TOP_BUILD)/1_synth.v $(FLOW_DIR)/scu/floorplan.tcl $(FLOW_DIR)/scu/rules.tcl \
	   $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(LINK_FILES)" \
	  "$(TOP_BUILD)/2_floorplan.odb" \
	  env $(call top_env,$(LINK_PNR_VIEWS)) $(TOP_RUN) -log $(TOP_BUILD)/2_floorplan.log $(FLOW_DIR)/scu/floorplan.tcl

pdn-scu: floorplan-scu
	$(STAGE) $(TOP_BUILD)/pdn.sha \
	  "$(TOP_BUILD)/2_floorplan.odb $(FLOW_DIR)/scu/pdn.tcl $(FLOW_DIR)/scu/rules.tcl" \
	  "$(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/reports/feed_points.toml" \
	  env $(call top_env,$(LINK_PNR_VIEWS)) $(TOP_RUN) -log $(TOP_BUILD)/3_pdn.log $(FLOW_DIR)/scu/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place-scu: pdn-scu
	$(STAGE) $(TOP_BUILD)/place.sha \
	  "$(TOP_BUILD)/3_pdn.odb $(FLOW_DIR)/scu/place.tcl $(FLOW_DIR)/scu/rules.tcl \
	   $(FLOW_DIR)/scu_link/padding.tcl $(FLOW_DIR)/scu/layout_image.py \
	   $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(LINK_FILES)" \
	  "$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/place.png" \
	  env $(call top_env,$(LINK_PNR_VIEWS)) $(TOP_RUN) -log $(TOP_BUILD)/4_place.log $(FLOW_DIR)/scu/place.tcl

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

cts-scu: place-scu
	$(STAGE) $(TOP_BUILD)/cts.sha \
	  "$(TOP_BUILD)/4_place.odb $(FLOW_DIR)/scu/cts.tcl $(FLOW_DIR)/scu/port_level.tcl $(FLOW_DIR)/clock_balance.tcl $(TOP_SUMMARY) \
	   $(FLOW_DIR)/scu_link/padding.tcl $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(LINK_FILES)" \
	  "$(TOP_BUILD)/5_cts.odb" \
	  env $(call top_env,$(LINK_PNR_VIEWS)) PORT_LEVEL=$(PORT_LEVEL) $(TOP_RUN) -log $(TOP_BUILD)/5_cts.log $(FLOW_DIR)/scu/cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

groute-scu: cts-scu
	$(STAGE) $(TOP_BUILD)/groute.sha \
	  "$(TOP_BUILD)/5_cts.odb $(FLOW_DIR)/scu/groute.tcl $(TOP_SUMMARY) \
	   $(FLOW_DIR)/scu_link/padding.tcl $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(LINK_FILES) $(FLOW_DIR)/clock_layers.tcl \
	   $(FLOW_DIR)/scu/strip.tcl $(FLOW_DIR)/scu/layer_rc.tcl" \
	  "$(TOP_BUILD)/6_1_groute.odb" \
	  env $(call top_env,$(LINK_PNR_VIEWS)) $(TOP_RUN) -log $(TOP_BUILD)/6_1_groute.log $(FLOW_DIR)/scu/groute.tcl

route-scu: groute-scu
	$(STAGE) $(TOP_BUILD)/route.sha \
	  "$(TOP_BUILD)/6_1_groute.odb $(FLOW_DIR)/scu/route.tcl $(FLOW_DIR)/../scripts/utilization.tcl \
	   $(FLOW_DIR)/scu_link/padding.tcl $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(LINK_FILES) $(FLOW_DIR)/eco_lib.tcl" \
	  "$(TOP_BUILD)/6_route.odb" \
	  env $(call top_env,$(LINK_PNR_VIEWS)) $(ROUTE_RUN) -log $(TOP_BUILD)/6_route.log $(FLOW_DIR)/scu/route.tcl

# The final stage reads the views of the partition's ECO database and merges
# its GDS. The SRAMs' bit-cell frames are empty in their GDS, the partition's
# two-port ones included.
LINK_GDS  = $(LINK_BUILD)/7_eco.gds
final_env = KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
            STREAM_LEFS="$(TECH_LEF) $(TOP_CELL_LEFS)" \
            STREAM_GDS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(LINK_GDS)" \
            STREAM_EMPTY="RM_IHPSG13_1P_BITKIT_16x2_.* RM_IHPSG13_2P_BITKIT_16x2_.*"

final-scu: route-scu $(TOP_VIEWS)
	$(STAGE) $(TOP_BUILD)/final.sha \
	  "$(TOP_BUILD)/6_route.odb $(FLOW_DIR)/scu/final.tcl $(FLOW_DIR)/extract.tcl $(TOP_SUMMARY) $(FLOW_DIR)/scu/stream.py $(FLOW_DIR)/scu/route_image.py \
	   $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(call link_files,$(LINK_VIEWS)) $(LINK_GDS)" \
	  "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/route.png \
	   $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef" \
	  env $(call top_env,$(LINK_VIEWS)) $(final_env) $(TOP_RUN) -log $(TOP_BUILD)/6_final.log $(FLOW_DIR)/scu/final.tcl

# -----------------------------------------------------------------------------
# Timing and electrical ECO on the routed top
# -----------------------------------------------------------------------------

# The ECO repairs on sign-off's parasitics in rounds (eco.tcl), rerouting
# what each changed. The clock trunks that the first two rounds rerouted are
# put back on Metal4 and Metal5 (trunk_repair.tcl, trunk_clean.tcl) before
# the third, which then repairs what the diodes and the trunks' new routes
# cost. Two more rounds size cells only, so that no net ends the chain
# unextracted in its repair. In R44 they ended at -0.223 ns and -0.029 ns,
# each from the reroute of what it had sized.
eco-chain-scu: final-scu
	$(STAGE) $(TOP_BUILD)/eco.sha \
	  "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef \
	   $(FLOW_DIR)/scu/eco.tcl $(FLOW_DIR)/scu/legalize.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_lib.tcl $(TOP_SUMMARY) \
	   $(FLOW_DIR)/scu_link/padding.tcl \
	   $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(call link_files,$(LINK_VIEWS)) \
	   $(FLOW_DIR)/trunk_repair.tcl $(FLOW_DIR)/scu/trunk_clean.tcl $(FLOW_DIR)/clock_layers.tcl $(FLOW_DIR)/wire_type.tcl \
	   $(FLOW_DIR)/scu/strip.tcl" \
	  "$(TOP_BUILD)/7_eco_7.odb $(TOP_BUILD)/7_eco_7_slow.spef $(TOP_BUILD)/7_eco_7_fast.spef" \
	  sh -c 'env $(call top_env,$(LINK_VIEWS)) ECO_IN=6_final ECO_OUT=7_eco_1 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_1.log $(FLOW_DIR)/scu/eco.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_1 ECO_OUT=7_eco_2 ECO_DIODES=1 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_2.log $(FLOW_DIR)/scu/eco.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) TRUNK_STEP=route TRUNK_IN=7_eco_2 TRUNK_OUT=7_eco_3 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_3.log $(FLOW_DIR)/trunk_repair.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) TRUNK_IN=7_eco_3 TRUNK_OUT=7_eco_4 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_4.log $(FLOW_DIR)/scu/trunk_clean.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_4 ECO_OUT=7_eco_5 ECO_DIODES=1 ECO_CLOCK_SPLIT=0 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_5.log $(FLOW_DIR)/scu/eco.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_5 ECO_OUT=7_eco_6 ECO_DIODES=1 ECO_CLOCK_SPLIT=0 ECO_SIZING_ONLY=1 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_6.log $(FLOW_DIR)/scu/eco.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_6 ECO_OUT=7_eco_7 ECO_DIODES=1 ECO_CLOCK_SPLIT=0 ECO_SIZING_ONLY=1 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_7.log $(FLOW_DIR)/scu/eco.tcl'

# The closing rounds repair what the chain's sizing cannot: drivers over the
# capacitance limit, nets over the fanout limit and clock nets over the clock
# slew bound get repeaters (close.tcl). Their repair reads the new leaf nets
# unextracted: in R46 the second closing round gave twelve registers leaves
# of their own and ended at hold -0.015 ns on one of them. A last
# sizing-only round, on extracted parasitics, settles that.
close-scu: eco-chain-scu
	$(STAGE) $(TOP_BUILD)/close.sha \
	  "$(TOP_BUILD)/7_eco_7.odb $(TOP_BUILD)/7_eco_7_slow.spef $(TOP_BUILD)/7_eco_7_fast.spef \
	   $(FLOW_DIR)/scu/close.tcl $(FLOW_DIR)/scu/eco.tcl $(FLOW_DIR)/scu/legalize.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_lib.tcl $(TOP_SUMMARY) \
	   $(FLOW_DIR)/scu_link/padding.tcl \
	   $(FLOW_DIR)/scu/constraints/func.sdc $(FLOW_DIR)/libraries.tcl $(call link_files,$(LINK_VIEWS)) $(FLOW_DIR)/scu/strip.tcl" \
	  "$(TOP_BUILD)/7_eco_10.odb $(TOP_BUILD)/7_eco_10_slow.spef $(TOP_BUILD)/7_eco_10_fast.spef" \
	  sh -c 'env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_7 ECO_OUT=7_eco_8 ECO_DIODES=1 ECO_CLOCK_SPLIT=0 ECO_SIZING_ONLY=1 \
	           ECO_EXTRA=$(FLOW_DIR)/scu/close.tcl \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_8.log $(FLOW_DIR)/scu/eco.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_8 ECO_OUT=7_eco_9 ECO_DIODES=1 ECO_CLOCK_SPLIT=0 ECO_SIZING_ONLY=1 \
	           ECO_EXTRA=$(FLOW_DIR)/scu/close.tcl \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_9.log $(FLOW_DIR)/scu/eco.tcl && \
	         env $(call top_env,$(LINK_VIEWS)) ECO_IN=7_eco_9 ECO_OUT=7_eco_10 ECO_DIODES=1 ECO_CLOCK_SPLIT=0 ECO_SIZING_ONLY=1 \
	           $(ROUTE_RUN) -log $(TOP_BUILD)/7_eco_10.log $(FLOW_DIR)/scu/eco.tcl'

# The trunks that the rounds took below Metal4 (18 in R47) are routed again
# on Metal4 and Metal5, and the nets at their markers are rerouted with the
# other trunks' wiring fixed (R51 to R53). A trunk that the clean-up has to
# move can leave Metal4 again (R53: 18, 4, then 1 exception), so pass and
# clean-up repeat, up to four times, until a clean-up leaves no exception.
# The GDS is then streamed with the partitions merged. Its database is the
# top's signed-off layout.
trunk_pass  = env $(call top_env,$(LINK_VIEWS)) TRUNK_STEP=route TRUNK_IN=$(1) TRUNK_OUT=$(2) \
                $(ROUTE_RUN) -log $(TOP_BUILD)/$(2).log $(FLOW_DIR)/trunk_repair.tcl
trunk_clean = env $(call top_env,$(LINK_VIEWS)) TRUNK_IN=$(1) TRUNK_OUT=$(2) TRUNK_FIXED=1 \
                $(ROUTE_RUN) -log $(TOP_BUILD)/$(2).log $(FLOW_DIR)/scu/trunk_clean.tcl
trunk_files = .odb .def .v .spef _slow.spef _fast.spef
eco_stream  = LAYOUT_DEF=$(TOP_BUILD)/7_eco.def GDS_OUT=$(TOP_BUILD)/7_eco.gds LAYOUT_PNG=$(TOP_BUILD)/reports/eco.png

eco-scu: close-scu
	$(STAGE) $(TOP_BUILD)/trunks.sha \
	  "$(TOP_BUILD)/7_eco_10.odb $(FLOW_DIR)/trunk_repair.tcl $(FLOW_DIR)/scu/trunk_clean.tcl $(FLOW_DIR)/clock_layers.tcl \
	   $(FLOW_DIR)/wire_type.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/libraries.tcl \
	   $(FLOW_DIR)/scu/constraints/func.sdc $(call link_files,$(LINK_VIEWS)) $(LINK_GDS) \
	   $(FLOW_DIR)/scu/stream.py $(FLOW_DIR)/scu/route_image.py" \
	  "$(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.v $(TOP_BUILD)/7_eco.gds $(TOP_BUILD)/7_eco_slow.spef \
	   $(TOP_BUILD)/7_eco_fast.spef $(TOP_BUILD)/reports/eco.png" \
	  sh -c 'set -e; input=7_eco_10; \
	         for round in 1 2 3 4; do \
	           rm -f $(TOP_BUILD)/reports/7_eco_trunk$${round}_pass_drc.rpt; \
	           $(call trunk_pass,$$input,7_eco_trunk$${round}_pass); \
	           $(call trunk_clean,7_eco_trunk$${round}_pass,7_eco_trunk$$round); \
	           input=7_eco_trunk$$round; \
	           grep -q "^trunk exceptions out  *0$$" $(TOP_BUILD)/reports/$${input}_summary.rpt && break; \
	         done; \
	         for suffix in $(trunk_files); do cp $(TOP_BUILD)/$$input$$suffix $(TOP_BUILD)/7_eco$$suffix; done; \
	         env $(call top_env,$(LINK_VIEWS)) $(final_env) $(eco_stream) klayout -zz -r $(FLOW_DIR)/scu/stream.py; \
	         env $(eco_stream) klayout -z -nc -rx -r $(FLOW_DIR)/scu/route_image.py'


