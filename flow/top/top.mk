# Top level: synthesis with the tiles as black boxes, floorplan, scan, placement, clocks, routing
# and the hand-off views

TOP ?= $(BUILD)/tiu
TOP_RTL := $(filter-out rtl/macros/%,$(RTL_FILES))
TOP_SDC := constraints/tiu.sdc
TOP_SHIFT_SDC := constraints/tiu_shift.sdc
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
TILE_LIB := $(TILE)/tiu_tile_ss.lib
CLEAN_DIRS += $(TOP)

# Files that the layout stages read besides their input
TILE_VIEW_SLOW := $(TILE_VIEWS)/tiu_tile_SS.lib
TILE_VIEW_FAST := $(TILE_VIEWS)/tiu_tile_FF.lib
top_files = TOP_SDC=$(TOP_SDC) MACRO_LEFS='$(MACRO_LEFS)' \
  MACRO_LIBS='$(TOP_MACRO_LIBS)' TILE_LIB=$(TILE_LIB) TILE_VIEW_SLOW=$(TILE_VIEW_SLOW) TILE_VIEW_FAST=$(TILE_VIEW_FAST)

TOP_SYNTH_STAMP := $(call stamp,$(TOP)/stamps/synth,\
  $(TOP_RTL) tools/synth.tcl tools/tools.mk $(TOP_SDC),$(TOP_RTL) $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(DONT_USE))
TOP_FLOORPLAN_STAMP := $(call stamp,$(TOP)/stamps/floorplan,\
  $(addprefix flow/top/,floorplan.tcl macros.tcl pins.tcl pdn.tcl settings.tcl) $(COMMON_TCL) $(TOP_SDC),\
  $(DONT_USE) $(MACRO_LEFS))
TOP_SCAN_STAMP := $(call stamp,$(TOP)/stamps/scan,\
  flow/top/scan.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC),$(DONT_USE))
TOP_PLACE_STAMP := $(call stamp,$(TOP)/stamps/place,\
  flow/top/place.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC),$(DONT_USE) $(TOP_MACRO_LIBS))
TOP_CTS_STAMP := $(call stamp,$(TOP)/stamps/cts,\
  flow/top/cts.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC) $(PNR_HOOKS),$(DONT_USE) $(TOP_MACRO_LIBS) $(FAST_LIBS))
TOP_ROUTE_STAMP := $(call stamp,$(TOP)/stamps/route,\
  flow/top/route.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC),$(DONT_USE) $(TOP_MACRO_LIBS) $(FAST_LIBS))
TOP_ECO_STAMP := $(call stamp,$(TOP)/stamps/eco,\
  flow/top/eco.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC),$(DONT_USE) $(FAST_LIBS))
TOP_FINISH_STAMP := $(call stamp,$(TOP)/stamps/finish,\
  flow/top/finish.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC),$(FAST_LIBS))
TOP_GDS_STAMP := $(call stamp,$(TOP)/stamps/gds,flow/top/merge_gds.py,$(CELL_GDS))

# The timing ECO runs between routing and finish when TOP_ECO is 1. It is timed with the
# parasitics of the last quick sign-off run, which must be of the same routed layout, so the
# order is top-finish, signoff-top-quick, then top-gds with TOP_ECO=1.
TOP_ECO ?= 0
TOP_QUICK := $(BUILD)/signoff/top_quick
TOP_ROUTED := $(TOP)/$(if $(filter 1,$(TOP_ECO)),6_eco,6_route).odb

.PHONY: top-synth top-floorplan top-scan top-place top-def top-cts top-route top-eco top-finish top-gds
.PHONY: top-picture signoff-top-quick signoff-top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb
top-def: $(TOP)/4_place.def
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/6_eco.odb
top-finish: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-picture: runs/tiu/tiu.png

$(TOP)/1_synth.v: MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP)/1_synth.v: $(TOP_SYNTH_STAMP)
	@mkdir -p $(@D)
	rm -rf $(TOP)/1_synth.stages $(TOP)/1_synth.record.json
	$(call synth_run,tiu,$(TOP_RTL),$(TOP_SDC),tiu_tile,$@)

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/1_synth.v $(TILE_LEF) $(TOP_FLOORPLAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/2_floorplan $(top_files) \
	  $(call pnr_run,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_scan.odb $(TOP)/3_scan.def $(TOP)/3_scan.chains &: $(TOP)/2_floorplan.odb $(TOP_SCAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/3_scan $(top_files) \
	  $(call pnr_run,flow/top/scan.tcl,$(TOP)/3_scan.log)

$(TOP)/4_place.odb $(TOP)/4_place.def $(TOP)/4_place.v &: $(TOP)/3_scan.odb $(TILE_LIB) $(TOP_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/4_place $(top_files) \
	  $(call pnr_run,flow/top/place.tcl,$(TOP)/4_place.log)

$(TOP)/5_cts.odb $(TOP)/5_cts.def &: $(TOP)/4_place.odb $(TILE_VIEW_SLOW) $(TILE_VIEW_FAST) $(TOP_CTS_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/5_cts $(top_files) \
	  $(call pnr_run,flow/top/cts.tcl,$(TOP)/5_cts.log)

$(TOP)/6_route.odb $(TOP)/6_route.def &: $(TOP)/5_cts.odb $(TOP_ROUTE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/6_route $(top_files) \
	  $(call pnr_run,flow/top/route.tcl,$(TOP)/6_route.log)

$(TOP)/6_eco.odb $(TOP)/6_eco.def &: $(TOP)/6_route.odb $(TOP_ECO_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/6_eco $(top_files) \
	  ECO_SPEF_SLOW=$(TOP_QUICK)/parasitics/SS.spef ECO_SPEF_FAST=$(TOP_QUICK)/parasitics/FF.spef \
	  $(call pnr_run,flow/top/eco.tcl,$(TOP)/6_eco.log)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP_ROUTED) $(TOP_FINISH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/6_final $(top_files) \
	  $(call pnr_run,flow/top/finish.tcl,$(TOP)/6_final.log)

# Spine trial on the clock stage's database, before routing
.PHONY: top-spine-trial
top-spine-trial: $(TOP)/5_cts.def
	STAGE_IN=$< $(top_files) TILE_LEF=$(TILE_LEF) TRIAL_CORNER=SS TRIAL_LIBS='$(SLOW_LIBS)' TRIAL_TILE_VIEW=$(TILE_VIEW_SLOW) \
	  TRIAL_REPORT=$(TOP)/spine_trial_ss.rpt $(OPENROAD) -no_splash -exit -log $(TOP)/spine_trial_ss.log flow/top/spine_trial.tcl > /dev/null
	STAGE_IN=$< $(top_files) TILE_LEF=$(TILE_LEF) TRIAL_CORNER=FF TRIAL_LIBS='$(FAST_LIBS)' TRIAL_TILE_VIEW=$(TILE_VIEW_FAST) \
	  TRIAL_REPORT=$(TOP)/spine_trial_ff.rpt $(OPENROAD) -no_splash -exit -log $(TOP)/spine_trial_ff.log flow/top/spine_trial.tcl > /dev/null
	cat $(TOP)/spine_trial_ss.rpt $(TOP)/spine_trial_ff.rpt

# The SRAMs come as abstracts only, so their cells stay empty in the stream
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds $(TOP_GDS_STAMP)
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd layout_def=$< -rd top=tiu \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF)' \
	  -rd cells='$(CELL_GDS)' \
	  -rd blocks='tiu_tile=$(TILE)/6_final.gds' -rd abstract='fakeram_256x128 fakeregfile_64x64' -rd out=$@

# The picture keeps under 300 KB at this width
runs/tiu/tiu.png: $(TOP)/6_final.def flow/top/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=700 \
	  MACRO_LEFS='$(MACRO_LEFS)' TILE_LEF=$(TILE_LEF) $(OPENROAD) -no_splash -exit flow/top/picture.tcl

# Sign-off of the top: slack and electrical between layouts, then the whole run
signoff-top-quick: $(TOP)/6_final.def
	$(SIGNOFF) run signoff/tiu.toml -j $(SIGNOFF_JOBS) --only slack,electrical --out $(TOP_QUICK)

signoff-top: $(TOP)/6_final.def $(TOP)/6_final.gds
	$(SIGNOFF) run signoff/tiu.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tiu
