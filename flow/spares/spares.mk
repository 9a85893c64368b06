# Release 1.2: spare cells on the routed 1.0 tile and on the routed 1.1 ECO top, which takes the
# 1.2 tile in every slot

SPARE_TILE := $(BUILD)/tiu_tile_spares
SPARE_TOP := $(BUILD)/tiu_spares
SPARE_TILE_LEF := $(SPARE_TILE)/tiu_tile.lef
SPARE_TILE_VIEWS := $(SPARE_TILE)/views
SPARE_TILE_VIEW_LIBS := $(foreach corner,SS TT FF,$(SPARE_TILE_VIEWS)/tiu_tile_$(corner).lib)
CLEAN_DIRS += $(SPARE_TILE) $(SPARE_TOP)

SPARE_SETTINGS := flow/spares/settings.tcl flow/spares/procs.tcl $(COMMON_TCL)
SPARE_ROUTE_FILES := flow/spares/splice_def.py tools/route_hooks.tcl
# $(call spare_stamp,FOLDER,LEVEL,STAGE)
spare_stamp = $(call stamp,$(1)/stamps/$(3),flow/spares/$(3).tcl $(SPARE_SETTINGS) $(SPARE_ROUTE_FILES) flow/$(2)/settings.tcl,)

SPARE_TILE_PLACE_STAMP := $(call spare_stamp,$(SPARE_TILE),tile,place)
SPARE_TILE_ROUTE_STAMP := $(call spare_stamp,$(SPARE_TILE),tile,route)
SPARE_TILE_FINISH_STAMP := $(call stamp,$(SPARE_TILE)/stamps/finish,\
  flow/spares/finish.tcl $(SPARE_SETTINGS) flow/tile/settings.tcl $(TILE_SDC),$(SLOW_LIBS) $(FAST_LIBS))
SPARE_TILE_GDS_STAMP := $(call stamp,$(SPARE_TILE)/stamps/gds,flow/common/stream_gds.py,$(CELL_GDS))
SPARE_TILE_VIEWS_STAMP := $(call stamp,$(SPARE_TILE)/stamps/views,\
  flow/tile/views.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC),$(TYPICAL_LIBS) $(FAST_LIBS))
SPARE_TOP_PLACE_STAMP := $(call spare_stamp,$(SPARE_TOP),top,place)
SPARE_TOP_ROUTE_STAMP := $(call spare_stamp,$(SPARE_TOP),top,route)
SPARE_TOP_FINISH_STAMP := $(call spare_stamp,$(SPARE_TOP),top,finish)
SPARE_TOP_GDS_STAMP := $(call stamp,$(SPARE_TOP)/stamps/gds,flow/top/merge_gds.py,$(CELL_GDS))

.PHONY: spares-tile spares-tile-views spares-top spares-gds
spares-tile: $(SPARE_TILE)/6_final.gds
spares-tile-views: $(SPARE_TILE_LEF) $(SPARE_TILE_VIEW_LIBS)
spares-top: $(SPARE_TOP)/6_final.odb
spares-gds: $(SPARE_TILE)/6_final.gds $(SPARE_TILE_LEF) $(SPARE_TILE_VIEW_LIBS) $(SPARE_TOP)/6_final.gds

# Tile
$(SPARE_TILE)/1_place.odb $(SPARE_TILE)/1_place.def $(SPARE_TILE)/1_place.plan &: $(TILE)/6_final.odb \
    $(SPARE_TILE_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(SPARE_TILE)/1_place SPARE_LEVEL=tile SPARE_PLAN=$(SPARE_TILE)/1_place.plan \
	  $(call pnr_run,flow/spares/place.tcl,$(SPARE_TILE)/1_place.log)

$(SPARE_TILE)/2_route.def: $(SPARE_TILE)/1_place.def $(SPARE_TILE_ROUTE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(SPARE_TILE)/2_route SPARE_LEVEL=tile BLOCK_LEFS= \
	  $(call pnr_run,flow/spares/route.tcl,$(SPARE_TILE)/2_route.log)
	python3 flow/spares/splice_def.py --placed $< --routed $(SPARE_TILE)/2_route.scratch.def --prefix spare_ --out $@

$(SPARE_TILE)/6_final.odb $(SPARE_TILE)/6_final.def $(SPARE_TILE)/6_final.v $(SPARE_TILE)/6_final.spef &: \
    $(SPARE_TILE)/2_route.def $(SPARE_TILE_FINISH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(SPARE_TILE)/6_final SPARE_LEVEL=tile BLOCK_LEFS= \
	  $(call pnr_run,flow/spares/finish.tcl,$(SPARE_TILE)/6_final.log)

$(SPARE_TILE)/6_final.gds: $(SPARE_TILE)/6_final.def $(SPARE_TILE_GDS_STAMP)
	$(call gds_stream,$<,tiu_tile,$@)

# Tile views, as for the 1.0 tile
$(SPARE_TILE_LEF): $(SPARE_TILE)/6_final.odb $(SPARE_TILE_VIEWS_STAMP) $(TILE_PINS_STAMP)
	STAGE_IN=$< VIEW_LEF=$(SPARE_TILE)/tiu_tile.abstract.lef \
	  $(call pnr_run,flow/tile/views.tcl,$(SPARE_TILE)/tiu_tile.lef.log)
	$(KLAYOUT) -zz -r flow/common/open_pins.py -rd lef_in=$(SPARE_TILE)/tiu_tile.abstract.lef -rd lef_out=$@ \
	  -rd clearance=$(TILE_PIN_CLEARANCE)

$(SPARE_TILE_VIEWS)/tiu_tile_%.lib: $(SPARE_TILE)/6_final.odb $(SPARE_TILE)/6_final.spef $(TILE_VIEW_SDC) \
    $(SPARE_TILE_VIEWS_STAMP)
	@mkdir -p $(@D)
	STAGE_IN=$< VIEW_CORNER=$* VIEW_LIBS='$(call corner_libs,$*)' VIEW_SDC=$(TILE_VIEW_SDC) \
	  VIEW_SPEF=$(SPARE_TILE)/6_final.spef VIEW_LIB=$@ \
	  $(call pnr_run,flow/tile/views.tcl,$(SPARE_TILE_VIEWS)/tiu_tile_$*.log)

# Top, on the routed ECO top
$(SPARE_TOP)/1_place.odb $(SPARE_TOP)/1_place.def $(SPARE_TOP)/1_place.plan &: $(ECO)/6_final.def $(SPARE_TILE_LEF) \
    $(SPARE_TOP_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(SPARE_TOP)/1_place SPARE_LEVEL=top SPARE_PLAN=$(SPARE_TOP)/1_place.plan \
	  BLOCK_LEFS='$(MACRO_LEFS) $(SPARE_TILE_LEF)' \
	  $(call pnr_run,flow/spares/place.tcl,$(SPARE_TOP)/1_place.log)

$(SPARE_TOP)/2_route.def: $(SPARE_TOP)/1_place.def $(SPARE_TILE_LEF) $(SPARE_TOP_ROUTE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(SPARE_TOP)/2_route SPARE_LEVEL=top BLOCK_LEFS='$(MACRO_LEFS) $(SPARE_TILE_LEF)' \
	  $(call pnr_run,flow/spares/route.tcl,$(SPARE_TOP)/2_route.log)
	python3 flow/spares/splice_def.py --placed $< --routed $(SPARE_TOP)/2_route.scratch.def --prefix spare_ --out $@

$(SPARE_TOP)/6_final.odb $(SPARE_TOP)/6_final.def $(SPARE_TOP)/6_final.v &: $(SPARE_TOP)/2_route.def \
    $(SPARE_TILE_LEF) $(SPARE_TOP_FINISH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(SPARE_TOP)/6_final SPARE_LEVEL=top BLOCK_LEFS='$(MACRO_LEFS) $(SPARE_TILE_LEF)' \
	  $(call pnr_run,flow/spares/finish.tcl,$(SPARE_TOP)/6_final.log)

# The top's merge takes the 1.2 tile
$(SPARE_TOP)/6_final.gds: $(SPARE_TOP)/6_final.def $(SPARE_TILE)/6_final.gds $(SPARE_TILE_LEF) $(SPARE_TOP_GDS_STAMP)
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd layout_def=$< -rd top=tiu \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SPARE_TILE_LEF)' \
	  -rd cells='$(CELL_GDS)' \
	  -rd blocks='tiu_tile=$(SPARE_TILE)/6_final.gds' -rd abstract='fakeram_256x128 fakeregfile_64x64' -rd out=$@

# Pictures for the run records, with the spares drawn in red
# $(call spare_picture,DEF,LEFS,PNG,WIDTH)
spare_picture = $(KLAYOUT) -zz -r flow/spares/picture.py -rd def_path=$(1) -rd lefs='$(2)' -rd prefix=spare_ \
  -rd out=$(3) -rd pixels=$(4)
.PHONY: spares-pictures
spares-pictures: runs/tiu_tile_spares/tiu_tile_spares.png runs/tiu_spares/tiu_spares.png
runs/tiu_tile_spares/tiu_tile_spares.png: $(SPARE_TILE)/6_final.def flow/spares/picture.py
	@mkdir -p $(@D)
	$(call spare_picture,$<,$(CELL_LEFS),$@,180)

runs/tiu_spares/tiu_spares.png: $(SPARE_TOP)/6_final.def $(SPARE_TILE_LEF) flow/spares/picture.py
	@mkdir -p $(@D)
	$(call spare_picture,$<,$(CELL_LEFS) $(MACRO_LEFS) $(SPARE_TILE_LEF),$@,700)

# Sign-off of both 1.2 levels
signoff-tile-spares: $(TILE)/1_synth.v $(SPARE_TILE)/6_final.def $(SPARE_TILE)/6_final.gds
	$(SIGNOFF) run signoff/tiu_tile_spares.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tiu_tile_spares

signoff-spares: $(ECO)/1_synth.v $(SPARE_TOP)/6_final.def $(SPARE_TOP)/6_final.gds
	$(SIGNOFF) run signoff/tiu_spares.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tiu_spares
.PHONY: signoff-tile-spares signoff-spares

# The 1.2 tile's timing views against those of 1.0, arc by arc. Where they differ by more than
# 1% or 0.5 ps, the 1.2 top is closed on the new views, as its sign-off configuration does.
.PHONY: spares-compare-views
spares-compare-views: $(SPARE_TILE_VIEW_LIBS) $(TILE_VIEW_LIBS)
	for corner in SS TT FF; do echo "corner $$corner"; \
	  python3 flow/spares/compare_views.py $(TILE_VIEWS)/tiu_tile_$$corner.lib $(SPARE_TILE_VIEWS)/tiu_tile_$$corner.lib \
	  || echo "corner $$corner: beyond the tolerance, so the 1.2 top is judged on the 1.2 views"; \
	done | tee $(SPARE_TILE_VIEWS)/compare.rpt
