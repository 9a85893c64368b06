# Hand-off views, copied from the finished layouts into build/views and each checked against its layout

VIEWS := $(BUILD)/views
VIEWS_TILE := $(VIEWS)/tiu_tile
VIEWS_TOP := $(VIEWS)/tiu
CLEAN_DIRS += $(VIEWS)

check_view = python3 flow/views/check_view.py
check_gds = $(KLAYOUT) -zz -r flow/views/check_gds.py
VIEWS_CHECKS := flow/views/check_view.py flow/views/check_gds.py

# The final netlists leave out fillers and taps, which the layout still places
VIEWS_PHYSICAL := FILLER* TAPCELL*
VIEWS_PHYSICAL_QUOTED := $(foreach pattern,$(VIEWS_PHYSICAL),'$(pattern)')

# The top's parasitics come from its own sign-off run, which must have read the same DEF
VIEWS_SIGNOFF := $(BUILD)/signoff/tiu
VIEWS_SIGNOFF_FILES := $(wildcard $(VIEWS_SIGNOFF)/report.json $(VIEWS_SIGNOFF)/parasitics/*.spef)
VIEWS_SPEF_CORNERS := SS FF

# Each view with its source
VIEW_SOURCES := \
  $(VIEWS_TILE)/tiu_tile.gds=$(TILE)/6_final.gds \
  $(VIEWS_TILE)/tiu_tile.lef=$(TILE_LEF) \
  $(foreach corner,SS TT FF,$(VIEWS_TILE)/tiu_tile_$(corner).lib=$(TILE_VIEWS)/tiu_tile_$(corner).lib) \
  $(VIEWS_TILE)/tiu_tile.v=$(TILE)/6_final.v \
  $(VIEWS_TOP)/tiu.gds=$(TOP)/6_final.gds \
  $(VIEWS_TOP)/tiu_synth.v=$(TOP)/1_synth.v \
  $(VIEWS_TOP)/tiu.v=$(TOP)/6_final.v \
  $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_TOP)/tiu_$(corner).spef=$(VIEWS_SIGNOFF)/parasitics/$(corner).spef) \
  $(VIEWS_TOP)/tiu_func.sdc=$(TOP_SDC) \
  $(VIEWS_TOP)/tiu_shift.sdc=$(TOP_SHIFT_SDC)
VIEW_FILES := $(foreach pair,$(VIEW_SOURCES),$(firstword $(subst =, ,$(pair))))

.PHONY: views
views: $(VIEWS)/MANIFEST

$(VIEWS)/MANIFEST: $(VIEW_FILES) flow/views/check_view.py
	$(check_view) manifest $@ --report $(VIEWS_SIGNOFF)/report.json $(VIEW_SOURCES)
	cat $@

# Tile
$(VIEWS_TILE)/tiu_tile.gds: $(TILE)/6_final.gds $(TILE)/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_gds) -rd gds=$@ -rd top=tiu_tile -rd layout_def=$(TILE)/6_final.def

$(VIEWS_TILE)/tiu_tile.lef: $(TILE_LEF) $(TILE)/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_view) lef $@ --macro tiu_tile --def $(TILE)/6_final.def --source $< --after $(TILE)/6_final.odb

$(VIEWS_TILE)/tiu_tile_%.lib: $(TILE_VIEWS)/tiu_tile_%.lib $(TILE_LEF) $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_view) liberty $@ --library tiu_tile_$* --cell tiu_tile --clock core_clk --lef $(TILE_LEF) \
	  --corner-lib $(firstword $(call corner_libs,$*)) --source $< --after $(TILE)/6_final.odb

$(VIEWS_TILE)/tiu_tile.v: $(TILE)/6_final.v $(TILE)/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_view) netlist $@ --module tiu_tile --def $(TILE)/6_final.def --placed --physical $(VIEWS_PHYSICAL_QUOTED) \
	  --source $< --after $(TILE)/6_final.def

# Top
# The top's GDS holds the tile's whole layout, and the SRAMs as empty cells.
$(VIEWS_TOP)/tiu.gds: $(TOP)/6_final.gds $(TOP)/6_final.def $(TILE)/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_gds) -rd gds=$@ -rd top=tiu -rd layout_def=$(TOP)/6_final.def \
	  -rd blocks='tiu_tile=$(TILE)/6_final.def' -rd abstract='$(basename $(notdir $(MACRO_LEFS)))'

$(VIEWS_TOP)/tiu_synth.v: $(TOP)/1_synth.v $(TOP)/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_view) netlist $@ --module tiu --def $(TOP)/6_final.def --block tiu_tile

$(VIEWS_TOP)/tiu.v: $(TOP)/6_final.v $(TOP)/6_final.def $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	cp $< $@
	$(check_view) netlist $@ --module tiu --def $(TOP)/6_final.def --block tiu_tile --placed \
	  --physical $(VIEWS_PHYSICAL_QUOTED) --source $< --after $(TOP)/6_final.def

# ASAP7 has one set of extraction rules, so the sign-off run's SS and FF files hold the same
# parasitics. They are checked before the copy, so that a run of another layout is never handed on.
$(VIEWS_TOP)/tiu_%.spef: $(TOP)/6_final.def $(VIEWS_SIGNOFF_FILES) $(VIEWS_CHECKS)
	@mkdir -p $(@D)
	$(check_view) spef $(VIEWS_SIGNOFF)/parasitics/$*.spef --design tiu --def $(TOP)/6_final.def \
	  --report $(VIEWS_SIGNOFF)/report.json
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

$(VIEWS_TOP)/tiu_func.sdc: $(TOP_SDC) $(VIEWS_TOP)/tiu.v $(VIEWS_CHECKS)
	cp $< $@
	$(check_view) sdc $@ --netlist $(VIEWS_TOP)/tiu.v --module tiu --clocks core_clk cfg_clk --case scan_en=0

$(VIEWS_TOP)/tiu_shift.sdc: $(TOP_SHIFT_SDC) $(VIEWS_TOP)/tiu.v $(VIEWS_CHECKS)
	cp $< $@
	$(check_view) sdc $@ --netlist $(VIEWS_TOP)/tiu.v --module tiu --clocks core_clk cfg_clk --case scan_en=1
