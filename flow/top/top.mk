# Top level: synthesis with the tiles as black boxes, floorplan and placement

TOP ?= $(BUILD)/tiu
TOP_RTL := $(filter-out rtl/macros/%,$(RTL_FILES))
TOP_SDC := constraints/tiu.sdc
TOP_SHIFT_SDC := constraints/tiu_shift.sdc
TOP_TCL := $(wildcard flow/top/*.tcl)
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
TILE_LIB := $(TILE)/tiu_tile_ss.lib
CLEAN_DIRS += $(TOP)

# Files that the layout stages read besides their input
top_files = TOP_SDC=$(TOP_SDC) MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' TILE_LIB=$(TILE_LIB)

TOP_SYNTH_STAMP := $(call stamp,$(TOP)/stamps/synth,\
  $(TOP_RTL) tools/synth.tcl tools/tools.mk $(TOP_SDC),$(TOP_RTL) $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(DONT_USE))
TOP_FLOORPLAN_STAMP := $(call stamp,$(TOP)/stamps/floorplan,\
  $(TOP_TCL) $(COMMON_TCL) $(TOP_SDC),$(DONT_USE) $(MACRO_LEFS))
TOP_PLACE_STAMP := $(call stamp,$(TOP)/stamps/place,\
  $(TOP_TCL) $(COMMON_TCL) $(TOP_SDC) $(TILE_LIB),$(DONT_USE) $(TOP_MACRO_LIBS))

.PHONY: top-synth top-floorplan top-place top-def
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-def: $(TOP)/3_place.def

$(TOP)/1_synth.v: MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP)/1_synth.v: $(TOP_SYNTH_STAMP)
	@mkdir -p $(@D)
	rm -rf $(TOP)/1_synth.stages $(TOP)/1_synth.record.json
	$(call synth_run,tiu,$(TOP_RTL),$(TOP_SDC),tiu_tile,$@)

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/1_synth.v $(TILE_LEF) $(TOP_FLOORPLAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/2_floorplan $(top_files) \
	  $(call pnr_run,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/2_floorplan.odb $(TOP_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TOP)/3_place $(top_files) \
	  $(call pnr_run,flow/top/place.tcl,$(TOP)/3_place.log)
