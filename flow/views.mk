# Hand-off views, copied or written from the finished layouts into build/views and each checked against its layout

VIEWS := $(BUILD)/views
CLEAN_DIRS += $(VIEWS)

check_view = python3 flow/views/check_view.py
check_gds = $(KLAYOUT) -zz -r flow/views/check_gds.py
VIEWS_CHECKS := flow/views/check_view.py flow/views/check_gds.py

# The final netlists leave out fillers and taps, which the layout still places
VIEWS_PHYSICAL := FILLER* TAPCELL*
VIEWS_PHYSICAL_QUOTED := $(foreach pattern,$(VIEWS_PHYSICAL),'$(pattern)')

# Levels
# The 1.0 top and the ECO top of release 1.1 both hold the 1.0 tile, and the 1.2 and 1.3 tops hold
# the 1.2 tile. Each level's views come from its own layout folder and its own sign-off run, which
# must have read that layout's DEF. The sign-off files are taken as they are and never built from
# here. make views builds the views of release 1.3, and make views-released those of 1.0 and 1.1,
# whose sign-off runs make signoff-released gives.
VIEWS_TILES := tiu_tile tiu_tile_spares
VIEWS_TOPS := tiu tiu_eco tiu_spares tiu_status
VIEWS_LAYOUT_tiu_tile := $(TILE)
VIEWS_LAYOUT_tiu_tile_spares := $(SPARE_TILE)
VIEWS_LEF_tiu_tile := $(TILE_LEF)
VIEWS_LEF_tiu_tile_spares := $(SPARE_TILE_LEF)
VIEWS_LIBS_tiu_tile := $(TILE_VIEWS)
VIEWS_LIBS_tiu_tile_spares := $(SPARE_TILE_VIEWS)
VIEWS_LAYOUT_tiu := $(TOP)
VIEWS_LAYOUT_tiu_eco := $(ECO)
VIEWS_LAYOUT_tiu_spares := $(SPARE_TOP)
VIEWS_LAYOUT_tiu_status := $(STATUS)
# The 1.2 top's synthesized netlist is the ECO top's, since both have the RTL of 1.1
VIEWS_SYNTH_tiu := $(TOP)/1_synth.v
VIEWS_SYNTH_tiu_eco := $(ECO)/1_synth.v
VIEWS_SYNTH_tiu_spares := $(ECO)/1_synth.v
VIEWS_SYNTH_tiu_status := $(STATUS)/1_synth.v
VIEWS_TILE_OF_tiu := tiu_tile
VIEWS_TILE_OF_tiu_eco := tiu_tile
VIEWS_TILE_OF_tiu_spares := tiu_tile_spares
VIEWS_TILE_OF_tiu_status := tiu_tile_spares
VIEWS_SIGNOFF_tiu := $(BUILD)/signoff/tiu
VIEWS_SIGNOFF_tiu_eco := $(BUILD)/signoff/tiu_eco
VIEWS_SIGNOFF_tiu_spares := $(BUILD)/signoff/tiu_spares
VIEWS_SIGNOFF_tiu_status := $(BUILD)/signoff/tiu_status
VIEWS_SPEF_CORNERS := SS FF
VIEWS_RELEASE := tiu_tile_spares tiu_status
VIEWS_RELEASED := tiu_tile tiu tiu_eco
# The tile of a top, its abstract and its Liberty folder
# $(call views_tile,TOP) $(call views_tile_lef,TOP) $(call views_tile_libs,TOP)
views_tile = $(VIEWS_TILE_OF_$(1))
views_tile_lef = $(VIEWS_LEF_$(VIEWS_TILE_OF_$(1)))
views_tile_libs = $(VIEWS_LIBS_$(VIEWS_TILE_OF_$(1)))

# Constraint views
# The project's constraints take each budget's reference register from the sign-off helper, which
# an integrator's timer does not have. A view is written for every mode and sign-off corner with
# the register named as the helper picks it on the routed layout, in a session with that corner's
# views and the sign-off run's parasitics. It is then read back in a session without the helper,
# and every constraint the timer holds must equal what the project's constraints gave, and every
# port delay what the sign-off run timed.
VIEWS_SDC_MODES := func shift
VIEWS_SDC_CORNERS := SS FF
VIEWS_SDC_func := $(TOP_SDC)
VIEWS_SDC_shift := $(TOP_SHIFT_SDC)
VIEWS_CASE_func := scan_en=0
VIEWS_CASE_shift := scan_en=1
VIEWS_SDC_CLOCKS := core_clk cfg_clk
VIEWS_SDC_SCRIPTS := flow/views/resolve_sdc.tcl flow/views/check_sdc.tcl flow/views/check_view.py
# $(call sdc_view_lefs,TOP) $(call sdc_view_libs,CORNER,TOP)
sdc_view_lefs = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call views_tile_lef,$(1))
sdc_view_libs = $(call corner_libs,$(1)) $(TOP_MACRO_LIBS) $(call views_tile_libs,$(2))/tiu_tile_$(1).lib

# Sessions and their work files
# The budgets are resolved in OpenROAD on the DEF, as the sign-off run's timing does. The router's
# timer measures the same mean arrivals to within about 0.1 ps but then names other registers, so
# the views would not carry the budgets that were signed off. The view is read back in OpenSTA
# alone, on the final netlist that the integrator gets.
VIEWS_SDC_THREADS := 4
STA ?= sta
# $(call sdc_session,SCRIPT,LOG)
sdc_session = $(OPENROAD) -no_splash -threads $(VIEWS_SDC_THREADS) -exit $(1) > $(2) 2>&1
VIEWS_SESSIONS := $(VIEWS)/sessions

# The view read without the helper and compared with the constraints read with it
# $(call sdc_check,VIEW,LAYOUT,CORNER,MODE,SIGNOFF,WORK,TOP)
sdc_check = SDC_NETLIST=$(basename $(2)).v SDC_MODULE=tiu SDC_LIBS='$(call sdc_view_libs,$(3),$(7))' SDC_VIEW=$(1) \
  SDC_FOUND=$(6).found.sdc SDC_SESSION=$(6).session \
  $(STA) -no_init -no_splash -threads $(VIEWS_SDC_THREADS) -exit flow/views/check_sdc.tcl > $(6).check.log 2>&1 \
  || tail -5 $(6).check.log; \
  $(check_view) sdc $(1) --netlist $(basename $(2)).v --module tiu --clocks $(VIEWS_SDC_CLOCKS) \
  --case $(VIEWS_CASE_$(4)) --constraints $(VIEWS_SDC_$(4)) --expected $(6).expected.sdc --found $(6).found.sdc \
  --session $(6).session --signoff $(5)/timing/$(4)/$(3)/effective.sdc

# One mode at one corner of a top
# $(call sdc_view_rule,LEVEL,MODE,CORNER)
define sdc_view_rule
$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc: $(VIEWS_SDC_$(2)) $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_LAYOUT_$(1))/6_final.v \
    $(wildcard $(VIEWS_SIGNOFF_$(1))/report.json $(VIEWS_SIGNOFF_$(1))/parasitics/$(3).spef) \
    $(call views_tile_libs,$(1))/tiu_tile_$(3).lib $(call views_tile_lef,$(1)) $(VIEWS_SDC_SCRIPTS)
	@mkdir -p $$(@D) $(VIEWS_SESSIONS)/$(1)
	$$(check_view) spef $(VIEWS_SIGNOFF_$(1))/parasitics/$(3).spef --design tiu --def $(VIEWS_LAYOUT_$(1))/6_final.def \
	  --report $(VIEWS_SIGNOFF_$(1))/report.json
	SDC_LAYOUT=$(VIEWS_LAYOUT_$(1))/6_final.def SDC_LEFS='$$(call sdc_view_lefs,$(1))' SDC_LIBS='$$(call sdc_view_libs,$(3),$(1))' \
	  SDC_SPEF=$(VIEWS_SIGNOFF_$(1))/parasitics/$(3).spef SDC_CORNER=$(3) SDC_CONSTRAINTS=$(VIEWS_SDC_$(2)) \
	  SDC_TARGET=views SDC_VIEW=$$@ SDC_EXPECTED=$(VIEWS_SESSIONS)/$(1)/$(2)_$(3).expected.sdc \
	  $$(call sdc_session,flow/views/resolve_sdc.tcl,$(VIEWS_SESSIONS)/$(1)/$(2)_$(3).resolve.log) \
	  || { tail -20 $(VIEWS_SESSIONS)/$(1)/$(2)_$(3).resolve.log; exit 1; }
	grep '^FIGURE' $(VIEWS_SESSIONS)/$(1)/$(2)_$(3).resolve.log
	$$(call sdc_check,$$@,$(VIEWS_LAYOUT_$(1))/6_final.def,$(3),$(2),$(VIEWS_SIGNOFF_$(1)),$(VIEWS_SESSIONS)/$(1)/$(2)_$(3),$(1))
endef

# Every view of a top
# The GDS holds the tile's whole layout, and the SRAMs as empty cells. ASAP7 has one set of
# extraction rules, so the sign-off run's SS and FF files hold the same parasitics. They are
# checked before the copy, so that a run of another layout is never handed on.
# $(call top_views,LEVEL)
define top_views
$(VIEWS)/$(1)/$(1).gds: $(VIEWS_LAYOUT_$(1))/6_final.gds $(VIEWS_LAYOUT_$(1))/6_final.def \
    $(VIEWS_LAYOUT_$(call views_tile,$(1)))/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_gds) -rd gds=$$@ -rd top=tiu -rd layout_def=$(VIEWS_LAYOUT_$(1))/6_final.def \
	  -rd blocks='tiu_tile=$(VIEWS_LAYOUT_$(call views_tile,$(1)))/6_final.def' -rd abstract='$$(basename $$(notdir $$(MACRO_LEFS)))'

$(VIEWS)/$(1)/$(1)_synth.v: $(VIEWS_SYNTH_$(1)) $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_view) netlist $$@ --module tiu --def $(VIEWS_LAYOUT_$(1))/6_final.def --block tiu_tile

$(VIEWS)/$(1)/$(1).v: $(VIEWS_LAYOUT_$(1))/6_final.v $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_view) netlist $$@ --module tiu --def $(VIEWS_LAYOUT_$(1))/6_final.def --block tiu_tile --placed \
	  --physical $$(VIEWS_PHYSICAL_QUOTED) --source $$< --after $(VIEWS_LAYOUT_$(1))/6_final.def

$(foreach corner,$(VIEWS_SPEF_CORNERS),
$(VIEWS)/$(1)/$(1)_$(corner).spef: $(VIEWS_LAYOUT_$(1))/6_final.def \
    $(wildcard $(VIEWS_SIGNOFF_$(1))/report.json $(VIEWS_SIGNOFF_$(1))/parasitics/$(corner).spef) $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	$$(check_view) spef $(VIEWS_SIGNOFF_$(1))/parasitics/$(corner).spef --design tiu \
	  --def $(VIEWS_LAYOUT_$(1))/6_final.def --report $(VIEWS_SIGNOFF_$(1))/report.json
	cp $(VIEWS_SIGNOFF_$(1))/parasitics/$(corner).spef $$@
)

$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),$(call sdc_view_rule,$(1),$(mode),$(corner))
))
endef

# Each view with its source
# $(call top_view_sources,LEVEL)
top_view_sources = \
  $(VIEWS)/$(1)/$(1).gds=$(VIEWS_LAYOUT_$(1))/6_final.gds \
  $(VIEWS)/$(1)/$(1)_synth.v=$(VIEWS_SYNTH_$(1)) \
  $(VIEWS)/$(1)/$(1).v=$(VIEWS_LAYOUT_$(1))/6_final.v \
  $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef=$(VIEWS_SIGNOFF_$(1))/parasitics/$(corner).spef) \
  $(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),\
    $(VIEWS)/$(1)/$(1)_$(mode)_$(corner).sdc=$(VIEWS_SDC_$(mode))))
# $(call tile_view_sources,LEVEL)
tile_view_sources = \
  $(VIEWS)/$(1)/tiu_tile.gds=$(VIEWS_LAYOUT_$(1))/6_final.gds \
  $(VIEWS)/$(1)/tiu_tile.lef=$(VIEWS_LEF_$(1)) \
  $(foreach corner,SS TT FF,$(VIEWS)/$(1)/tiu_tile_$(corner).lib=$(VIEWS_LIBS_$(1))/tiu_tile_$(corner).lib) \
  $(VIEWS)/$(1)/tiu_tile.v=$(VIEWS_LAYOUT_$(1))/6_final.v
# $(call view_sources,LEVELS)
view_sources = $(foreach level,$(1),$(if $(filter $(level),$(VIEWS_TILES)),$(call tile_view_sources,$(level)),\
  $(call top_view_sources,$(level))))
view_files = $(foreach pair,$(call view_sources,$(1)),$(firstword $(subst =, ,$(pair))))

.PHONY: views views-released $(addprefix views-,$(VIEWS_TILES) $(VIEWS_TOPS))
views: $(VIEWS)/MANIFEST
views-released: $(VIEWS)/MANIFEST.released

# $(call manifest_rule,MANIFEST,LEVELS)
define manifest_rule
$(1): $(call view_files,$(2)) flow/views/check_view.py
	$$(check_view) manifest $$@ $(foreach level,$(filter $(VIEWS_TOPS),$(2)),--report $(level)=$(VIEWS_SIGNOFF_$(level))/report.json) \
	  $(call view_sources,$(2))
	cat $$@
endef
$(eval $(call manifest_rule,$(VIEWS)/MANIFEST,$(VIEWS_RELEASE)))
$(eval $(call manifest_rule,$(VIEWS)/MANIFEST.released,$(VIEWS_RELEASED)))

# One level's views alone
$(foreach level,$(VIEWS_TILES) $(VIEWS_TOPS),$(eval views-$(level): $(call view_files,$(level))))

# Tiles
# $(call tile_views,LEVEL)
define tile_views
$(VIEWS)/$(1)/tiu_tile.gds: $(VIEWS_LAYOUT_$(1))/6_final.gds $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_gds) -rd gds=$$@ -rd top=tiu_tile -rd layout_def=$(VIEWS_LAYOUT_$(1))/6_final.def

$(VIEWS)/$(1)/tiu_tile.lef: $(VIEWS_LEF_$(1)) $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_view) lef $$@ --macro tiu_tile --def $(VIEWS_LAYOUT_$(1))/6_final.def --source $$< \
	  --after $(VIEWS_LAYOUT_$(1))/6_final.odb

$(VIEWS)/$(1)/tiu_tile_%.lib: $(VIEWS_LIBS_$(1))/tiu_tile_%.lib $(VIEWS_LEF_$(1)) $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_view) liberty $$@ --library tiu_tile_$$* --cell tiu_tile --clock core_clk --lef $(VIEWS_LEF_$(1)) \
	  --corner-lib $$(firstword $$(call corner_libs,$$*)) --source $$< --after $(VIEWS_LAYOUT_$(1))/6_final.odb

$(VIEWS)/$(1)/tiu_tile.v: $(VIEWS_LAYOUT_$(1))/6_final.v $(VIEWS_LAYOUT_$(1))/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(check_view) netlist $$@ --module tiu_tile --def $(VIEWS_LAYOUT_$(1))/6_final.def --placed \
	  --physical $$(VIEWS_PHYSICAL_QUOTED) --source $$< --after $(VIEWS_LAYOUT_$(1))/6_final.def
endef
$(foreach level,$(VIEWS_TILES),$(eval $(call tile_views,$(level))))

# Tops
$(foreach level,$(VIEWS_TOPS),$(eval $(call top_views,$(level))))

# The constraint check must fail on the damaged views in tests/cases/views_damage, each a copy of
# the 1.0 top's functional view at SS: one that still sources the helper as the 1.0 hand-off did,
# and one with a budget raised by 1 ps. They are checked against the top of the release, whose
# budgets name the same registers as the 1.0 layout. A layout that picks other registers needs
# them written again by damage.py.
VIEWS_DAMAGE_CASES := tests/cases/views_damage
VIEWS_DAMAGE_TOP ?= tiu_status
VIEWS_DAMAGED := $(VIEWS_SESSIONS)/damaged
# $(call sdc_damaged,CASE)
sdc_damaged = $(call sdc_check,$(VIEWS_DAMAGE_CASES)/tiu_func_SS.$(1).sdc,$(VIEWS_LAYOUT_$(VIEWS_DAMAGE_TOP))/6_final.def,SS,func,\
  $(VIEWS_SIGNOFF_$(VIEWS_DAMAGE_TOP)),$(VIEWS_DAMAGED)/$(1),$(VIEWS_DAMAGE_TOP))
.PHONY: views-check-fails
views-check-fails: $(VIEWS)/$(VIEWS_DAMAGE_TOP)/$(VIEWS_DAMAGE_TOP)_func_SS.sdc $(wildcard $(VIEWS_DAMAGE_CASES)/*.sdc)
	@rm -rf $(VIEWS_DAMAGED)
	@mkdir -p $(VIEWS_DAMAGED)
	@for case in helper budget; do cp $(VIEWS_SESSIONS)/$(VIEWS_DAMAGE_TOP)/func_SS.expected.sdc $(VIEWS_DAMAGED)/$$case.expected.sdc; done
	@{ status=0; \
	$(call expect_failure,constraint view that still sources the helper,$(VIEWS_DAMAGED)/helper.log,sources or calls the sign-off helper,\
	  { $(call sdc_damaged,helper); } > $(VIEWS_DAMAGED)/helper.log 2>&1); \
	$(call expect_failure,constraint view with one budget raised by 1 ps,$(VIEWS_DAMAGED)/budget.log,port delays differ in value,\
	  { $(call sdc_damaged,budget); } > $(VIEWS_DAMAGED)/budget.log 2>&1); \
	exit $$status; } | tee $(VIEWS_DAMAGED)/views_check_fails.rpt
