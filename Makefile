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
include tools/checks_tools.mk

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
TYPICAL_LIBS := $(strip $(call corner_libs,TT))

# Cells kept out of synthesis and repair
# Weak cells crowd ASAP7's lower layers. The flops keep to DFFHQN, which has a scan twin (SDFH);
# the flow adds scan flops itself. SLVT stays out until a stage needs it (at most 28% of cells).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *_ASAP7_75t_SL

export PLATFORM TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE

# GDS and pictures
# The stream merges the cells' own GDS into the DEF with the platform's layer map. Pictures come
# from OpenROAD reading the DEF, without a display.
KLAYOUT ?= klayout
OPENROAD ?= openroad
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call gds_stream,DEF,TOP,GDS)
gds_stream = $(KLAYOUT) -zz -r flow/common/stream_gds.py -rd def_path=$(1) -rd top_name=$(2) \
  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_paths='$(TECH_LEF) $(CELL_LEFS)' -rd cell_gds='$(CELL_GDS)' \
  -rd out_path=$(3)
# $(call layout_picture,DEF,PNG,WIDTH)
layout_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_OUT=$(2) PICTURE_WIDTH=$(3) \
  $(OPENROAD) -no_splash -exit flow/common/picture.tcl

# Content stamps
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the inputs' content or the words change,
# so a fresh checkout does not rerun stages whose inputs are the same. The sums are taken when make
# starts, so a file that the same run builds is a plain prerequisite and never an input here.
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
TILE_CTS_STAMP := $(call stamp,$(TILE)/stamps/cts,\
  flow/tile/cts.tcl flow/tile/settings.tcl flow/tile/reports.tcl $(COMMON_TCL) $(TILE_SDC) $(PNR_HOOKS),$(DONT_USE) $(FAST_LIBS))
TILE_ROUTE_STAMP := $(call stamp,$(TILE)/stamps/route,\
  flow/tile/route.tcl flow/tile/settings.tcl flow/tile/reports.tcl $(COMMON_TCL) $(TILE_SDC),$(DONT_USE) $(FAST_LIBS))
TILE_ECO_STAMP := $(call stamp,$(TILE)/stamps/eco,\
  flow/tile/eco.tcl flow/tile/settings.tcl flow/tile/reports.tcl $(COMMON_TCL) $(TILE_SDC),$(DONT_USE) $(FAST_LIBS))
TILE_FINISH_STAMP := $(call stamp,$(TILE)/stamps/finish,\
  flow/tile/finish.tcl flow/tile/settings.tcl flow/tile/reports.tcl $(COMMON_TCL) $(TILE_SDC),$(FAST_LIBS))
TILE_GDS_STAMP := $(call stamp,$(TILE)/stamps/gds,flow/common/stream_gds.py,$(CELL_GDS))
TILE_VIEWS_STAMP := $(call stamp,$(TILE)/stamps/views,\
  flow/tile/views.tcl flow/tile/settings.tcl $(COMMON_TCL) $(TILE_SDC),$(TYPICAL_LIBS) $(FAST_LIBS))
TILE_PINS_STAMP := $(call stamp,$(TILE)/stamps/pins,flow/common/open_pins.py,)
TILE_VIEW_SDC_STAMP := $(call stamp,$(TILE)/stamps/view_sdc,$(TILE_SDC),)

# The timing ECO runs between routing and finish when TILE_ECO is 1
TILE_ECO ?= 0
TILE_ROUTED := $(TILE)/$(if $(filter 1,$(TILE_ECO)),5_eco,5_route).odb
TILE_VIEWS := $(TILE)/views
TILE_VIEW_SDC := $(TILE_VIEWS)/tiu_tile.sdc
TILE_VIEW_LIBS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/tiu_tile_$(corner).lib)

.PHONY: tile-synth tile-floorplan tile-lef tile-scan tile-place tile-def tile-lib tile-check tile-check-fails
.PHONY: tile-cts tile-route tile-eco tile-finish tile-gds tile-views tile-view-ss tile-view-tt tile-view-ff
.PHONY: tile-picture
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-lef: $(TILE_LEF)
tile-scan: $(TILE)/3_scan.odb
tile-place: $(TILE)/4_place.odb
tile-def: $(TILE)/4_place.def
tile-lib: $(TILE_LIB_SS)
tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_eco.odb
tile-finish: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-picture: runs/tiu_tile/tiu_tile.png
tile-views: $(TILE_LEF) $(TILE_VIEW_LIBS)
tile-view-ss: $(TILE_VIEWS)/tiu_tile_SS.lib
tile-view-tt: $(TILE_VIEWS)/tiu_tile_TT.lib
tile-view-ff: $(TILE_VIEWS)/tiu_tile_FF.lib

$(TILE)/1_synth.v: $(TILE_SYNTH_STAMP)
	@mkdir -p $(@D)
	rm -rf $(TILE)/1_synth.stages $(TILE)/1_synth.record.json
	$(call synth_run,tiu_tile,$(TILE_RTL),$(TILE_SDC),,$@)

# The floorplan's abstract has the final outline and pins, but the top takes the routed one
$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def $(TILE)/2_floorplan.lef &: $(TILE)/1_synth.v $(TILE_FLOORPLAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/2_floorplan TILE_LEF=$(TILE)/2_floorplan.lef \
	  $(call pnr_run,flow/tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/3_scan.odb $(TILE)/3_scan.def &: $(TILE)/2_floorplan.odb $(TILE_SCAN_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/3_scan $(call pnr_run,flow/tile/scan.tcl,$(TILE)/3_scan.log)

$(TILE)/4_place.odb $(TILE)/4_place.def $(TILE)/4_place.v $(TILE)/4_place.equiv.v $(TILE_LIB_SS) &: $(TILE)/3_scan.odb $(TILE_PLACE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/4_place $(call pnr_run,flow/tile/place.tcl,$(TILE)/4_place.log)

$(TILE)/5_cts.odb $(TILE)/5_cts.def &: $(TILE)/4_place.odb $(TILE_CTS_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/5_cts $(call pnr_run,flow/tile/cts.tcl,$(TILE)/5_cts.log)

$(TILE)/5_route.odb $(TILE)/5_route.def &: $(TILE)/5_cts.odb $(TILE_ROUTE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/5_route $(call pnr_run,flow/tile/route.tcl,$(TILE)/5_route.log)

$(TILE)/5_eco.odb $(TILE)/5_eco.def &: $(TILE)/5_route.odb $(TILE_ECO_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/5_eco $(call pnr_run,flow/tile/eco.tcl,$(TILE)/5_eco.log)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/6_final.sdc &: \
    $(TILE_ROUTED) $(TILE_FINISH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(TILE)/6_final $(call pnr_run,flow/tile/finish.tcl,$(TILE)/6_final.log)

$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE_GDS_STAMP)
	$(call gds_stream,$<,tiu_tile,$@)

# Layout picture for the run records, kept small enough to commit
runs/tiu_tile/tiu_tile.png: $(TILE)/6_final.def
	@mkdir -p $(@D)
	$(call layout_picture,$<,$@,180)

# Views for the top: the routed abstract and a timing model a corner, each corner in a session
# of its own and from constraints without driving cells
$(TILE_VIEW_SDC): $(TILE_VIEW_SDC_STAMP)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $(TILE_SDC) > $@

# Each pin of the abstract gets a pocket of 0.1 um clear of obstructions on its layer
TILE_PIN_CLEARANCE := 0.1
$(TILE_LEF): $(TILE)/6_final.odb $(TILE_VIEWS_STAMP) $(TILE_PINS_STAMP)
	STAGE_IN=$< VIEW_LEF=$(TILE)/tiu_tile.abstract.lef $(call pnr_run,flow/tile/views.tcl,$(TILE)/tiu_tile.lef.log)
	$(KLAYOUT) -zz -r flow/common/open_pins.py -rd lef_in=$(TILE)/tiu_tile.abstract.lef -rd lef_out=$@ \
	  -rd clearance=$(TILE_PIN_CLEARANCE)

$(TILE_VIEWS)/tiu_tile_%.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_VIEW_SDC) $(TILE_VIEWS_STAMP)
	STAGE_IN=$< VIEW_CORNER=$* VIEW_LIBS='$(call corner_libs,$*)' VIEW_SDC=$(TILE_VIEW_SDC) \
	  VIEW_SPEF=$(TILE)/6_final.spef VIEW_LIB=$@ $(call pnr_run,flow/tile/views.tcl,$(TILE_VIEWS)/tiu_tile_$*.log)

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

# The cone proofs of the ECO plan on an equal pair and on a pair with one gate changed
.PHONY: check-cone-proof
check-cone-proof:
	PROVER='$(CONE_PROVER)' tests/cases/cone_proof/run.sh $(BUILD)/cone_proof

# Proofs of the mutants that no test at the ports can tell apart, each with a twin that must fail
.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/mutants/prove.py --work $(BUILD)/mutant_proofs

# Top level
-include flow/top/top.mk

# Release 1.1: functional ECO on the routed 1.0 top
-include flow/eco/sources.mk
-include flow/eco/eco.mk

# Release 1.2: spare cells on the released tile and ECO top
-include flow/spares/spares.mk

# Release 1.3: metal fix of the STATUS register on the 1.2 top
-include flow/status/sources.mk
-include flow/status/status.mk

# The project's own checks
-include scripts/checks.mk
-include scripts/strip_fetch.mk
-include scripts/status_tests.mk

# Sign-off
# Each level is judged by the installed sign-off command from its configuration in signoff/.
# The full run builds both 1.0 levels from the checkout first. The tile is judged while the ECO is
# built from the routed 1.0 top, and then the 1.0 top and the ECO top side by side, since a top's
# run needs the tile's passing run. The project's own checks of both tops follow, then the
# hand-off views of the judged layouts, and the run fails at the end if any of them failed. Every
# sign-off run has a pinned job count.
# signoff-top comes with the top's make include, signoff-eco with the ECO's.
SIGNOFF ?= signoff
# The levels are judged one after another, so each run takes eight of the machine's cores
SIGNOFF_JOBS := 8
.PHONY: signoff signoff-tile signoff-tile-quick views
signoff-tile: $(TILE)/1_synth.v $(TILE)/6_final.def $(TILE)/6_final.gds
	$(SIGNOFF) run signoff/tiu_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tiu_tile

signoff-tile-quick: $(TILE)/6_final.def
	$(SIGNOFF) run signoff/tiu_tile.toml -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/tile_quick

# Hand-off views
-include flow/views.mk

# Release 1.3 is judged from a clean build: every layout of the chain is built first (1.0 tile and
# top, 1.1 ECO top, 1.2 tile and top, 1.3 top), the released layouts are compared with the
# checksums of their signed-off builds, then the tile is judged, and the 1.3 top once the tile's run
# has passed, since the top's run reads it. The project's own checks of the 1.3 top and the
# hand-off views of release 1.3 follow, and the run fails at the end if any of them failed.
signoff: spares-gds status-gds
	failed=0; \
	$(MAKE) check-released || failed=1; \
	$(MAKE) check-released-fails || failed=1; \
	$(MAKE) signoff-tile-spares || failed=1; \
	$(MAKE) signoff-status || failed=1; \
	$(MAKE) -k own-checks check-spares-fails CHECK_LEVEL=tiu_status > $(BUILD)/own-checks-status.log 2>&1 || failed=1; \
	cat $(BUILD)/own-checks-status.log; \
	$(MAKE) views || failed=1; \
	$(MAKE) views-check-fails || failed=1; \
	exit $$failed

# The sign-off of releases 1.0 and 1.1 as it was released: the tile while the ECO is built on the
# routed 1.0 top, then the 1.0 top and the ECO top side by side, their own checks and their views
.PHONY: signoff-released
signoff-released: tile-gds tile-views top-gds top-finish
	failed=0; \
	$(MAKE) -k -j 2 signoff-tile eco-gds || failed=1; \
	$(MAKE) -k -j 2 signoff-top signoff-eco || failed=1; \
	$(MAKE) own-checks > $(BUILD)/own-checks.log 2>&1 & top=$$!; \
	$(MAKE) own-checks CHECK_LEVEL=tiu_eco > $(BUILD)/own-checks-eco.log 2>&1 & eco=$$!; \
	wait $$top || failed=1; \
	wait $$eco || failed=1; \
	cat $(BUILD)/own-checks.log $(BUILD)/own-checks-eco.log; \
	$(MAKE) views-released || failed=1; \
	$(MAKE) views-check-fails VIEWS_DAMAGE_TOP=tiu || failed=1; \
	exit $$failed

# Released layouts
# The layouts of releases 1.0 to 1.3 and their tiles' views must rebuild to the checksums of their
# signed-off builds in runs/released.sha256. make released-sums writes that file from a build, to
# be committed only for a build whose layouts were signed off.
RELEASED_FILES := $(addprefix $(TILE)/,1_synth.v 6_final.def 6_final.gds 6_final.v tiu_tile.lef) \
  $(TILE_VIEW_LIBS) $(addprefix $(TOP)/,1_synth.v 6_final.def 6_final.gds 6_final.v) \
  $(addprefix $(ECO)/,1_synth.v 2_patch.plan 6_final.def 6_final.gds 6_final.v) \
  $(addprefix $(SPARE_TILE)/,6_final.def 6_final.gds 6_final.v tiu_tile.lef) $(SPARE_TILE_VIEW_LIBS) \
  $(addprefix $(SPARE_TOP)/,6_final.def 6_final.gds 6_final.v) \
  $(addprefix $(STATUS)/,1_synth.v 6_final.def 6_final.gds 6_final.v)
RELEASED_SUMS := runs/released.sha256
released_sums = python3 scripts/released_sums.py
.PHONY: released-sums check-released check-released-fails
released-sums: $(RELEASED_FILES)
	$(released_sums) $(RELEASED_SUMS) $(RELEASED_FILES) \
	  --header "Checksums of the signed-off layouts of releases 1.0 to 1.3, written by make released-sums (scripts/released_sums.py)"

check-released: $(RELEASED_FILES)
	$(released_sums) $(RELEASED_SUMS)

# The check must fail on a copy of the released 1.0 tile netlist with one character changed
RELEASED_FAIL := $(BUILD)/released_fail
check-released-fails: $(TILE)/6_final.v
	@rm -rf $(RELEASED_FAIL)
	@mkdir -p $(RELEASED_FAIL)
	sed '0,/wire /s/wire /wire  /' $< > $(RELEASED_FAIL)/6_final.v
	grep ' $<$$' $(RELEASED_SUMS) | sed 's| $<$$| $(RELEASED_FAIL)/6_final.v|' > $(RELEASED_FAIL)/changed.sha256
	! $(released_sums) $(RELEASED_FAIL)/changed.sha256 > $(RELEASED_FAIL)/check.log 2>&1
	grep '^FAIL $(RELEASED_FAIL)/6_final.v: sum' $(RELEASED_FAIL)/check.log

# Continuous integration
# Every landing runs the function checks of every distinct RTL and testbench, the tile flow through
# placement with its floorplan check and equivalence, the early constraint checks of every level
# whose constraints differ, the mutant proofs, the project's RTL checkers and the cone proof test.
# The 1.2 levels share the RTL and testbench of their starts, so the function checks of tiu_tile
# stand for tiu_tile_spares and those of tiu_eco for tiu_spares, and every configuration is read
# by the sign-off command's validator. The steps run one after another, each with the whole of its
# pinned job count, since side by side their testbench builds slowed each other (runs/ci.rst).
# Each step runs even when another failed; the last line counts them. A step's log and time are
# kept in build/ci.
CI := $(BUILD)/ci
CI_JOBS := 12
CI_FLOW_THREADS := 8
CI_STEPS := ci-function-tile ci-function-top ci-function-eco ci-function-status ci-flow ci-early-tile ci-early-top \
  ci-early-eco ci-early-status ci-mutant-proofs ci-own-tests ci-configs
CI_STANDS_FOR := tiu_tile=tiu_tile_spares tiu_eco=tiu_spares
.PHONY: ci $(addsuffix -step,$(CI_STEPS))
ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	for pair in $(CI_STANDS_FOR); do echo "ci: the function checks of $${pair%%=*} stand for $${pair#*=}"; done
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step-step THREADS=$(CI_FLOW_THREADS) > $(CI)/$$step.log 2>&1 \
	    && touch $(CI)/$$step.passed; \
	  echo "$$step $$(( $$(date +%s) - start )) s" | tee -a $(CI)/times; \
	done
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI)/$$step.passed ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step failed, from $(CI)/$$step.log:"; tail -15 $(CI)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The strip fetch checker on the 1.0 and the 1.1 RTL, each with its failing twin, the 1.3 STATUS
# tests on the 1.1 RTL, where they must fail, and the cone proof test
ci-own-tests-step: eco-sources status-sources
	$(MAKE) --no-print-directory check-strip-fetch check-strip-fetch-fails
	$(MAKE) --no-print-directory check-strip-fetch check-strip-fetch-fails CHECK_LEVEL=tiu_eco
	$(MAKE) --no-print-directory check-status-tests-fails
	$(MAKE) --no-print-directory check-cone-proof

ci-configs-step:
	for config in signoff/*.toml; do echo "$$config"; $(SIGNOFF) validate $$config || exit 1; done

ci-function-top-step:
	$(SIGNOFF) run signoff/tiu.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tiu

ci-function-tile-step:
	$(SIGNOFF) run signoff/tiu_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tiu_tile

ci-function-eco-step: eco-sources
	$(SIGNOFF) run signoff/tiu_eco.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tiu_eco

ci-function-status-step: status-sources
	$(SIGNOFF) run signoff/tiu_status.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tiu_status

ci-flow-step: ci-flow

ci-mutant-proofs-step: mutant-proofs

ci-early-tile-step: $(TILE)/4_place.def
	$(SIGNOFF) run signoff/tiu_tile.toml -j $(CI_JOBS) --early $< --out $(BUILD)/signoff/ci_tiu_tile.early

ci-early-top-step: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/tiu.toml -j $(CI_JOBS) --early $< --out $(BUILD)/signoff/ci_tiu.early

ci-early-eco-step: $(ECO)/1_synth.v
	$(SIGNOFF) run signoff/tiu_eco.toml -j $(CI_JOBS) --early $< --out $(BUILD)/signoff/ci_tiu_eco.early

ci-early-status-step: $(STATUS)/1_synth.v
	$(SIGNOFF) run signoff/tiu_status.toml -j $(CI_JOBS) --early $< --out $(BUILD)/signoff/ci_tiu_status.early

.PHONY: clean
clean:
	rm -rf $(CLEAN_DIRS)
