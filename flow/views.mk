# =============================================================================
# views.mk - hand-off views of both levels
# =============================================================================

VIEWS_DIR    ?= $(BUILD_ROOT)/views
VIEWS_WORK    = $(VIEWS_DIR)/work
SIGNOFF_DIR  ?= $(BUILD_ROOT)/signoff
VIEWS_RUN     = openroad -exit -no_init -threads 2

# Runs that built and signed off the databases in build/, as the table of
# runs names them. They go into the manifest and change with each pass.
LAYOUT_RUN_scu_link  ?= R55
SIGNOFF_RUN_scu_link ?= R59
LAYOUT_RUN_scu       ?= R59
SIGNOFF_RUN_scu      ?= R59

# The layouts are brought up to date first unless LAYOUT_DEPS is no, which
# builds the views from the databases in place.
LAYOUT_DEPS ?= yes
ifeq ($(LAYOUT_DEPS),yes)
VIEWS_LAYOUTS = layouts
endif

.PHONY: views views-constraints integration-figures

# -----------------------------------------------------------------------------
# Libraries and parasitics by level and corner
# -----------------------------------------------------------------------------

views_libs_scu_link_slow = $(SLOW_LIBS)
views_libs_scu_link_typ  = $(LINK_TYP_LIBS)
views_libs_scu_link_fast = $(FAST_LIBS)
views_libs_scu_slow      = $(call link_slow_libs,$(LINK_VIEWS))
views_libs_scu_typ       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(LINK_VIEWS)/scu_link_typ.lib
views_libs_scu_fast      = $(call link_fast_libs,$(LINK_VIEWS))

views_spef_slow = $(BUILD_ROOT)/$(1)/7_eco_slow.spef
views_spef_typ  = $(BUILD_ROOT)/$(1)/7_eco.spef
views_spef_fast = $(BUILD_ROOT)/$(1)/7_eco_fast.spef

# -----------------------------------------------------------------------------
# Constraints resolved on the routed level, one session a level and mode
# -----------------------------------------------------------------------------

# The constraints must be those that signed the layouts off. While the next
# pass edits them, VIEWS_SDC_REV takes them from a commit instead.
VIEWS_SDC_REV ?=
ifeq ($(VIEWS_SDC_REV),)
VIEWS_SDC_ROOT = $(FLOW_DIR)
else
VIEWS_SDC_ROOT = $(VIEWS_WORK)/flow
endif

views-constraints:
ifneq ($(VIEWS_SDC_REV),)
	for level in $(LEVELS); do \
	  mkdir -p $(VIEWS_SDC_ROOT)/$$level/constraints && \
	  for mode in func shift; do \
	    git show $(VIEWS_SDC_REV):$(FLOW_DIR)/$$level/constraints/$$mode.sdc \
	      > $(VIEWS_SDC_ROOT)/$$level/constraints/$$mode.sdc || exit 1; \
	  done; \
	done
endif

views_sdc_in = $(BUILD_ROOT)/$(1)/7_eco.odb $(foreach corner,slow typ fast,$(call views_spef_$(corner),$(1)) $(views_libs_$(1)_$(corner))) \
               $(VIEWS_SDC_ROOT)/$(1)/constraints/$(2).sdc $(FLOW_DIR)/views/resolve_sdc.tcl

views_sdc = $(STAGE) $(VIEWS_WORK)/$(1)_$(2).sha "$(views_sdc_in)" "$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc" \
  env DESIGN=$(1) VIEW_DB=$(BUILD_ROOT)/$(1)/7_eco.odb VIEW_SDC=$(VIEWS_SDC_ROOT)/$(1)/constraints/$(2).sdc \
      VIEW_OUT=$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc \
      SLOW_LIBS="$(views_libs_$(1)_slow)" TYP_LIBS="$(views_libs_$(1)_typ)" FAST_LIBS="$(views_libs_$(1)_fast)" \
      SLOW_SPEF=$(call views_spef_slow,$(1)) TYP_SPEF=$(call views_spef_typ,$(1)) FAST_SPEF=$(call views_spef_fast,$(1)) \
  $(VIEWS_RUN) -log $(VIEWS_WORK)/$(1)_$(2).log $(FLOW_DIR)/views/resolve_sdc.tcl

# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------

# The top's GDS is checked for the partition's layout in each of its four
# places. The memories' bit-cell frames are empty in the kit's GDS.
VIEWS_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_.* RM_IHPSG13_2P_BITKIT_16x2_.*

views: $(VIEWS_LAYOUTS) views-constraints
	mkdir -p $(VIEWS_DIR)/scu_link $(VIEWS_DIR)/scu $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/manifest.txt
	$(call views_sdc,scu_link,func)
	$(call views_sdc,scu_link,shift)
	$(call views_sdc,scu,func)
	$(call views_sdc,scu,shift)
	$(PYTHON_EXE) $(FLOW_DIR)/views/check_gds.py \
	  --partition $(LINK_BUILD)/7_eco.gds --top $(TOP_BUILD)/7_eco.gds \
	  --empty $(foreach pattern,$(VIEWS_EMPTY),'$(pattern)') --report $(VIEWS_WORK)/gds_check.txt
	$(PYTHON_EXE) $(FLOW_DIR)/views/collect.py --root . --build $(BUILD_ROOT) \
	  --link-views $(LINK_VIEWS) --signoff $(SIGNOFF_DIR) --out $(VIEWS_DIR) \
	  --constraints $(VIEWS_SDC_ROOT) --flow $(FLOW_DIR) $(if $(VIEWS_SDC_REV),--revision $(VIEWS_SDC_REV)) \
	  --gds-check $(VIEWS_WORK)/gds_check.txt \
	  $(foreach level,$(LEVELS),--run $(level)=$(LAYOUT_RUN_$(level)),$(SIGNOFF_RUN_$(level)))

# -----------------------------------------------------------------------------
# Figures of the integration notes
# -----------------------------------------------------------------------------

# Outline, pins by edge, supply straps and clock insertion of each level, as
# the databases in place give them, in VIEWS_WORK/figures_LEVEL.txt.
views_figures = env LEVEL=$(1) VIEW_DB=$(BUILD_ROOT)/$(1)/7_eco.odb VIEW_SDC=$(VIEWS_SDC_ROOT)/$(1)/constraints/func.sdc \
      SLOW_LIBS="$(views_libs_$(1)_slow)" TYP_LIBS="$(views_libs_$(1)_typ)" FAST_LIBS="$(views_libs_$(1)_fast)" \
      SLOW_SPEF=$(call views_spef_slow,$(1)) TYP_SPEF=$(call views_spef_typ,$(1)) FAST_SPEF=$(call views_spef_fast,$(1)) \
      FIGURES=$(VIEWS_WORK)/figures_$(1).txt \
  $(VIEWS_RUN) -log $(VIEWS_WORK)/figures_$(1).log $(FLOW_DIR)/views/integration_figures.tcl

integration-figures: views-constraints
	mkdir -p $(VIEWS_WORK)
	$(call views_figures,scu_link)
	$(call views_figures,scu)
