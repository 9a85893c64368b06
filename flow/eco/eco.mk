# Release 1.1: functional ECO on the routed 1.0 top, from the patched sources in $(ECO_SRC)

ECO_SETTINGS := flow/eco/settings.tcl flow/eco/procs.tcl flow/top/settings.tcl $(COMMON_TCL)

# The ECO is timed with the parasitics of the quick sign-off run of the routed 1.0 top, so that
# the full sign-off of the 1.0 top can run beside it
ECO_SPEF_DIR := $(TOP_QUICK)/parasitics
ECO_SPEF_SLOW := $(ECO_SPEF_DIR)/SS.spef
ECO_SPEF_FAST := $(ECO_SPEF_DIR)/FF.spef
eco_files = $(top_files) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)

# The patched RTL is built by the same make run, so its synthesis follows the 1.0 sources and
# the patches rather than the copies
ECO_SYNTH_STAMP := $(call stamp,$(ECO)/stamps/synth,\
  $(TOP_RTL) $(ECO_PATCHES) tools/synth.tcl tools/tools.mk $(TOP_SDC),$(ECO_TOP_RTL) $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(DONT_USE))
ECO_PLAN_STAMP := $(call stamp,$(ECO)/stamps/plan,flow/eco/netlist_diff.py tools/equiv_cones.py,$(SLOW_LIBS) $(TOP_MACRO_LIBS))
ECO_PATCH_STAMP := $(call stamp,$(ECO)/stamps/patch,flow/eco/patch.tcl $(ECO_SETTINGS) $(TOP_SDC),$(FAST_LIBS))
ECO_PLACE_STAMP := $(call stamp,$(ECO)/stamps/place,flow/eco/place.tcl $(ECO_SETTINGS) $(TOP_SDC),$(DONT_USE) $(FAST_LIBS))
ECO_ROUTE_STAMP := $(call stamp,$(ECO)/stamps/route,flow/eco/route.tcl $(ECO_SETTINGS),)
ECO_FINISH_STAMP := $(call stamp,$(ECO)/stamps/finish,flow/eco/finish.tcl $(ECO_SETTINGS) $(TOP_SDC),$(FAST_LIBS))
ECO_GDS_STAMP := $(call stamp,$(ECO)/stamps/gds,flow/top/merge_gds.py,$(CELL_GDS))

.PHONY: eco-synth eco-plan eco-patch eco-place eco-route eco-finish eco-gds signoff-eco
eco-synth: $(ECO)/1_synth.v
eco-plan: $(ECO)/2_patch.plan
eco-patch: $(ECO)/2_patch.odb
eco-place: $(ECO)/3_place.odb
eco-route: $(ECO)/4_route.odb
eco-finish: $(ECO)/6_final.odb
eco-gds: $(ECO)/6_final.gds

# Synthesis with the settings of the 1.0 top
$(ECO)/1_synth.v: MACRO_LIBS := $(TOP_MACRO_LIBS)
$(ECO)/1_synth.v: $(ECO_SYNTH_STAMP) | $(ECO_SRC)/applied
	@mkdir -p $(@D)
	rm -rf $(ECO)/1_synth.stages $(ECO)/1_synth.record.json
	$(call synth_run,tiu,$(ECO_TOP_RTL),$(TOP_SDC),tiu_tile,$@)

# Registers whose logic changed and the cells that the patch copies, from both netlists
$(ECO)/2_patch.plan: $(ECO)/1_synth.v $(TOP)/1_synth.v $(TILE_VIEW_SLOW) $(ECO_PLAN_STAMP)
	python3 flow/eco/netlist_diff.py --old $(TOP)/1_synth.v --new $(ECO)/1_synth.v \
	  --libs '$(SLOW_LIBS) $(TOP_MACRO_LIBS) $(TILE_VIEW_SLOW)' --prover '$(CONE_PROVER)' --plan $@ \
	  | tee $(ECO)/2_patch.plan.log

# Slack and electrical checks of the routed 1.0 top, which extract the parasitics that the ECO
# stages read, and time the tiles by their views at every corner
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(TOP)/6_final.def $(TILE_LEF) $(TILE_VIEW_LIBS)
	$(SIGNOFF) run signoff/tiu.toml -j $(SIGNOFF_JOBS) --only slack,electrical --out $(TOP_QUICK)

# Layout stages on the routed 1.0 database
$(ECO)/2_patch.odb $(ECO)/2_patch.def &: $(TOP)/6_final.odb $(ECO)/2_patch.plan $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
    $(ECO_PATCH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(ECO)/2_patch ECO_PLAN=$(ECO)/2_patch.plan $(eco_files) \
	  $(call pnr_run,flow/eco/patch.tcl,$(ECO)/2_patch.log)

$(ECO)/3_place.odb $(ECO)/3_place.def &: $(ECO)/2_patch.odb $(ECO_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(ECO)/3_place $(eco_files) \
	  $(call pnr_run,flow/eco/place.tcl,$(ECO)/3_place.log)

$(ECO)/4_route.odb $(ECO)/4_route.def &: $(ECO)/3_place.odb $(ECO_ROUTE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(ECO)/4_route $(eco_files) \
	  $(call pnr_run,flow/eco/route.tcl,$(ECO)/4_route.log)

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v &: $(ECO)/4_route.odb $(ECO_FINISH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(ECO)/6_final $(eco_files) \
	  $(call pnr_run,flow/eco/finish.tcl,$(ECO)/6_final.log)

# The same merge as the 1.0 top, with the 1.0 tile
$(ECO)/6_final.gds: $(ECO)/6_final.def $(TILE)/6_final.gds $(ECO_GDS_STAMP)
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd layout_def=$< -rd top=tiu \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF)' \
	  -rd cells='$(CELL_GDS)' \
	  -rd blocks='tiu_tile=$(TILE)/6_final.gds' -rd abstract='fakeram_256x128 fakeregfile_64x64' -rd out=$@

signoff-eco: $(ECO)/1_synth.v $(ECO)/6_final.def $(ECO)/6_final.gds
	$(SIGNOFF) run signoff/tiu_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tiu_eco
