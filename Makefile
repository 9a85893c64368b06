# TIU implementation: synthesis and layout stages of the tile and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci-flow

THREADS ?= 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ASAP7 views: regular, low and super-low threshold cells
LIB_DIR := $(PLATFORM)/lib/NLDM
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(strip $(call corner_libs,SS))
FAST_LIBS := $(strip $(call corner_libs,FF))

# Cells kept out of synthesis and repair
# Weak cells crowd ASAP7's lower layers. The flops keep to DFFHQN, which has a scan twin (SDFH);
# the flow adds scan flops itself. SLVT stays out until a stage needs it (at most 28% of cells).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *_ASAP7_75t_SL

export PLATFORM TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS DONT_USE

# Content stamps
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the inputs' content or the words change,
# so a fresh checkout does not rerun stages whose inputs are the same.
stamp = $(shell mkdir -p $(dir $(1)); \
  sum=$$( { echo '$(strip $(3))'; sha256sum $(2) 2>&1; } | sha256sum | cut -c1-64); \
  [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(1); echo $(1))

RTL_FILES := $(shell grep -v '^\s*\(//\|$$\)' rtl/files.f 2>/dev/null)
CLEAN_DIRS :=

# Tile
TILE := $(BUILD)/tiu_tile
TILE_RTL := $(filter rtl/tiu_pkg.sv rtl/common/clock_gate.sv rtl/tile/%,$(RTL_FILES))
TILE_SDC := constraints/tiu_tile.sdc
TILE_LEF := $(TILE)/tiu_tile.lef
TILE_LIB_SS := $(TILE)/tiu_tile_ss.lib
COMMON_TCL := $(wildcard flow/common/*.tcl)
export TILE_SDC TILE_LEF TILE_LIB_SS
CLEAN_DIRS += $(TILE)

TILE_SYNTH_STAMP := $(call stamp,$(TILE)/stamps/synth,\
  $(TILE_RTL) tools/synth.tcl tools/tools.mk $(TILE_SDC),$(TILE_RTL) $(SLOW_LIBS) $(DONT_USE))
TILE_FLOORPLAN_STAMP := $(call stamp,$(TILE)/stamps/floorplan,\
  flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC),$(DONT_USE))
TILE_SCAN_STAMP := $(call stamp,$(TILE)/stamps/scan,\
  flow/tile/scan.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC),$(DONT_USE))
TILE_PLACE_STAMP := $(call stamp,$(TILE)/stamps/place,\
  flow/tile/place.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC),$(DONT_USE))

.PHONY: tile-synth tile-floorplan tile-lef tile-scan tile-place tile-def tile-lib tile-check tile-check-fails
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-lef: $(TILE_LEF)
tile-scan: $(TILE)/3_scan.odb
tile-place: $(TILE)/4_place.odb
tile-def: $(TILE)/4_place.def
tile-lib: $(TILE_LIB_SS)

$(TILE)/1_synth.v: $(TILE_SYNTH_STAMP)
	@mkdir -p $(@D)
	rm -rf $(TILE)/1_synth.stages $(TILE)/1_synth.record.json
	$(call synth_run,tiu_tile,$(TILE_RTL),$(TILE_SDC),,$@)

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def $(TILE_LEF) &: $(TILE)/1_synth.v $(TILE_FLOORPLAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/2_floorplan $(call pnr_run,flow/tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/3_scan.odb $(TILE)/3_scan.def &: $(TILE)/2_floorplan.odb $(TILE_SCAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/3_scan $(call pnr_run,flow/tile/scan.tcl,$(TILE)/3_scan.log)

$(TILE)/4_place.odb $(TILE)/4_place.def $(TILE)/4_place.v $(TILE)/4_place.equiv.v $(TILE_LIB_SS) &: $(TILE)/3_scan.odb $(TILE_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/4_place $(call pnr_run,flow/tile/place.tcl,$(TILE)/4_place.log)

# Floorplan and scan targets, on the floorplan and on the placed design
tile-check: $(TILE)/2_floorplan.def $(TILE)/4_place.def
	CHECK_DEF=$(TILE)/2_floorplan.def CHECK_STAGE=floorplan $(call pnr_script,scripts/check_floorplan.tcl)
	CHECK_DEF=$(TILE)/4_place.def CHECK_STAGE=place $(call pnr_script,scripts/check_floorplan.tcl)

# The same check on a damaged copy of the placed design must fail
tile-check-fails: $(TILE)/4_place.def
	@mkdir -p $(TILE)/damaged
	python3 tests/cases/floorplan_damage/damage.py $< $(TILE)/damaged/4_place.def
	! CHECK_DEF=$(TILE)/damaged/4_place.def CHECK_STAGE=place $(call pnr_script,scripts/check_floorplan.tcl)

# Equivalence of the placed netlist and the RTL, scan held off and scan outputs removed
TILE_EQUIV := $(TILE)/equiv
.PHONY: ci-equiv
ci-equiv: $(TILE_EQUIV)/passed
$(TILE_EQUIV)/passed: $(TILE)/4_place.equiv.v $(TILE)/1_synth.v
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/in
	$(call equiv_ref,tiu_tile,$(TILE_RTL),$(TILE_EQUIV)/in/reference.v,scan_out)
	cp $(TILE)/4_place.equiv.v $(TILE_EQUIV)/in/netlist.v
	cp -r $(TILE)/1_synth.stages $(TILE_EQUIV)/in/stages
	$(call equiv_job,tiu_tile,core_clk,scan_en_in,$(TILE_EQUIV)/job.yaml)
	$(call equiv_run,$(TILE_EQUIV),job.yaml)
	touch $@

# CI: the tile from synthesis through placement, its checks, then equivalence
.PHONY: ci-flow
ci-flow: tile-place tile-check tile-check-fails ci-equiv

# Top level
-include flow/top/top.mk

.PHONY: clean
clean:
	rm -rf $(CLEAN_DIRS)
