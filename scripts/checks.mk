# The project's own checks: flat timing, clocks, floorplan targets, scan shift, four states and
# spare cells

# The top under check: the 1.0 top, the 1.1 ECO top with CHECK_LEVEL=tiu_eco, which keeps the 1.0
# floorplan and reads the patched RTL, the 1.2 top with CHECK_LEVEL=tiu_spares, which is the ECO
# top with spare cells and the 1.2 tile, or the 1.3 top with CHECK_LEVEL=tiu_status, which is the
# 1.2 top with the STATUS fix in its spares and reads the 1.3 RTL
CHECK_LEVEL ?= tiu
CHECK_TILE_LEVEL := tiu_tile
CHECK_TILE_DIR := $(TILE)
ifeq ($(CHECK_LEVEL),tiu_eco)
CHECK_TOP_DIR := $(ECO)
CHECKS := $(BUILD)/checks_eco
CHECK_RTL_FILES := $(ECO_RTL_FILES)
else ifeq ($(CHECK_LEVEL),tiu_spares)
CHECK_TOP_DIR := $(SPARE_TOP)
CHECK_TILE_LEVEL := tiu_tile_spares
CHECK_TILE_DIR := $(SPARE_TILE)
CHECKS := $(BUILD)/checks_spares
CHECK_RTL_FILES := $(ECO_RTL_FILES)
else ifeq ($(CHECK_LEVEL),tiu_status)
CHECK_TOP_DIR := $(STATUS)
CHECK_TILE_LEVEL := tiu_tile_spares
CHECK_TILE_DIR := $(SPARE_TILE)
CHECKS := $(BUILD)/checks_status
CHECK_RTL_FILES := $(STATUS_RTL_FILES)
else
CHECK_TOP_DIR := $(TOP)
CHECKS := $(BUILD)/checks
CHECK_RTL_FILES := $(RTL_FILES)
endif
CLEAN_DIRS += $(CHECKS)

# Limits of the specification
CHECK_INSERTION_PS := 595
CHECK_SKEW_PS := 100
CHECK_TILE_START_PCT := 58
CHECK_TOP_START_PCT := 52
CHECK_CHANNEL_UM := 8
CHECK_SLVT_PCT := 28
CHECK_HOLD_PCT := 8

# Row and scan chains
CHECK_TILES := 10
CHECK_CHAINS_TILE := 8
CHECK_CHAINS_TOP := 9

# A starting utilization is met within two points of its target
CHECK_START_TOLERANCE_PCT := 2

# Hold repair names every buffer it adds with this prefix
CHECK_HOLD_PREFIX := hold
CHECK_MACRO_HALO := $(shell awk '$$1 == "set" && $$2 == "macro_halo" { print $$3 }' flow/top/settings.tcl)

# Databases
# The final databases once both levels have one, the placed ones before that, with ideal
# wires and clocks. A final level is timed with the netlist and parasitics that sign-off
# wrote for it. Before sign-off has run, it takes the flow's netlist and the flow's
# parasitics, or our own extraction where the flow wrote none. ASAP7 has one set of
# extraction rules, so one file serves both corners.
CHECK_STAGE ?= $(if $(and $(wildcard $(CHECK_TILE_DIR)/6_final.odb),$(wildcard $(CHECK_TOP_DIR)/6_final.odb)),final,place)
SIGNOFF_OUT := $(BUILD)/signoff
ifeq ($(CHECK_STAGE),final)
CHECK_TILE_DB := $(CHECK_TILE_DIR)/6_final.odb
CHECK_TOP_DB := $(CHECK_TOP_DIR)/6_final.odb
signed_off = $(and $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v),$(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef))
level_dir = $(if $(filter $(CHECK_TILE_LEVEL),$(1)),$(CHECK_TILE_DIR),$(CHECK_TOP_DIR))
check_netlist = $(if $(call signed_off,$(1)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(call level_dir,$(1))/6_final.v)
flow_spef = $(or $(wildcard $(call level_dir,$(1))/6_final.spef),$(CHECKS)/parasitics/$(1).spef)
check_spef = $(if $(call signed_off,$(1)),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(call flow_spef,$(1)))
CHECK_TILE_NETLIST := $(call check_netlist,$(CHECK_TILE_LEVEL))
CHECK_TOP_NETLIST := $(call check_netlist,$(CHECK_LEVEL))
CHECK_FLAT_CLOCKS := propagated
else
CHECK_TILE_DB := $(TILE)/4_place.odb
CHECK_TOP_DB := $(CHECK_TOP_DIR)/4_place.odb
CHECK_TILE_NETLIST := $(TILE)/4_place.v
CHECK_TOP_NETLIST := $(CHECK_TOP_DIR)/4_place.v
check_spef =
CHECK_FLAT_CLOCKS := ideal
endif
CHECK_TILE_FLOORPLAN := $(TILE)/2_floorplan.odb
CHECK_TOP_FLOORPLAN := $(TOP)/2_floorplan.odb
CHECK_SS_LIBS := $(SLOW_LIBS) $(TOP_MACRO_LIBS)
CHECK_FF_LIBS := $(FAST_LIBS) $(TOP_MACRO_LIBS)

# Runs one step, keeps its log, says how it ended and sets status on a failure
# $(call check_step,LABEL,LOG,COMMAND)
check_step = if $(3); then echo "PASS $(1)"; else status=1; echo "FAIL $(1), from $(2):"; tail -4 $(2); fi

# Stops a check whose input is missing
# $(call check_inputs,FILES)
check_inputs = for file in $(1); do [ -s $$file ] || { echo "FAIL $$file is missing"; exit 1; }; done

# Extraction of the final levels that have no parasitics of their own, when missing or stale
CHECK_EXTRACTED = $(filter $(CHECKS)/parasitics/%,$(foreach level,$(CHECK_TILE_LEVEL) $(CHECK_LEVEL),$(call check_spef,$(level),SS)))
check_extract = $(foreach spef,$(CHECK_EXTRACTED),database=$(call level_dir,$(basename $(notdir $(spef))))/6_final.odb; \
  [ $(spef) -nt $$database ] || { mkdir -p $(dir $(spef)); EXTRACT_DB=$$database EXTRACT_SPEF=$(spef) \
  $(call check_pnr,scripts/extract_spef.tcl,$(spef:.spef=.log)) || { echo "FAIL extraction of $$database"; exit 1; }; };)

# One flat session
# $(call flat_env,MODE,CORNER,CHECKS,SDC,LIBS,CLOCKS,REPORT,EXTRA_SPEF)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS='$(3)' FLAT_SDC=$(4) FLAT_LIBS='$(5)' \
  FLAT_CLOCKS=$(6) FLAT_REPORT=$(7) FLAT_EXTRA_SPEF='$(8)' \
  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_TILE_SPEF='$(call check_spef,$(CHECK_TILE_LEVEL),$(2))' FLAT_TOP_SPEF='$(call check_spef,$(CHECK_LEVEL),$(2))'
FLAT_INPUTS = $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
  $(foreach corner,SS FF,$(call check_spef,$(CHECK_TILE_LEVEL),$(corner)) $(call check_spef,$(CHECK_LEVEL),$(corner)))

# Cell models for gate-level simulation: the kit's, and copies renamed to the other thresholds
CELL_MODEL_DIR := $(PLATFORM)/verilog/stdcell
CELL_MODELS_RVT := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS := $(CELL_MODELS_RVT) $(CELL_MODEL_DIR)/empty.v \
  $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS)/cells/$(vt)_%,$(CELL_MODELS_RVT)))
CLOCK_GATE_MODEL := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
$(CHECKS)/cells/L_%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(CHECKS)/cells/SL_%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SCAN_TB := tests/scan/scan_shift_checker.sv
MACRO_MODELS := $(filter rtl/macros/%,$(RTL_FILES))

.PHONY: own-checks check-flat-timing check-clocks check-targets check-scan check-fourstate check-error-clears
.PHONY: own-checks-fail check-spares check-spares-fails
OWN_CHECKS := check-flat-timing check-clocks check-targets check-scan check-fourstate check-error-clears
ifneq ($(filter tiu_spares tiu_status,$(CHECK_LEVEL)),)
OWN_CHECKS += check-spares
endif
own-checks: $(OWN_CHECKS)

# Flat timing: functional mode at SS (setup, hold) and FF (hold), shift mode likewise
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@echo "flat timing on the $(CHECK_STAGE) netlists: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)"
	@$(check_extract) $(call check_inputs,$(FLAT_INPUTS))
	@status=0; \
	$(call check_step,func SS,$(CHECKS)/flat/func_ss.log,$(call flat_env,func,SS,max min,$(TOP_SDC),$(CHECK_SS_LIBS),$(CHECK_FLAT_CLOCKS),$(CHECKS)/flat/func_ss.rpt) $(call check_pnr,scripts/flat_timing.tcl,$(CHECKS)/flat/func_ss.log)); \
	$(call check_step,func FF,$(CHECKS)/flat/func_ff.log,$(call flat_env,func,FF,min,$(TOP_SDC),$(CHECK_FF_LIBS),$(CHECK_FLAT_CLOCKS),$(CHECKS)/flat/func_ff.rpt) $(call check_pnr,scripts/flat_timing.tcl,$(CHECKS)/flat/func_ff.log)); \
	$(call check_step,shift SS,$(CHECKS)/flat/shift_ss.log,$(call flat_env,shift,SS,max min,$(TOP_SHIFT_SDC),$(CHECK_SS_LIBS),$(CHECK_FLAT_CLOCKS),$(CHECKS)/flat/shift_ss.rpt) $(call check_pnr,scripts/flat_timing.tcl,$(CHECKS)/flat/shift_ss.log)); \
	$(call check_step,shift FF,$(CHECKS)/flat/shift_ff.log,$(call flat_env,shift,FF,min,$(TOP_SHIFT_SDC),$(CHECK_FF_LIBS),$(CHECK_FLAT_CLOCKS),$(CHECKS)/flat/shift_ff.rpt) $(call check_pnr,scripts/flat_timing.tcl,$(CHECKS)/flat/shift_ff.log)); \
	{ echo "stage $(CHECK_STAGE), clocks $(CHECK_FLAT_CLOCKS)"; cat $(CHECKS)/flat/*.rpt; } > $(CHECKS)/flat_timing.rpt; \
	grep -h '^FIGURE\|^FAIL' $(CHECKS)/flat_timing.rpt || true; \
	exit $$status

# Clock insertion delay and skew, propagated, judged at SS and reported at FF
check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@echo "clocks on the $(CHECK_STAGE) netlists"
	@$(check_extract) $(call check_inputs,$(FLAT_INPUTS))
	@status=0; \
	$(call check_step,clocks SS,$(CHECKS)/clocks/ss.log,CLOCK_JUDGED=1 CLOCK_INSERTION_LIMIT=$(CHECK_INSERTION_PS) CLOCK_SKEW_LIMIT=$(CHECK_SKEW_PS) $(call flat_env,func,SS,,$(TOP_SDC),$(CHECK_SS_LIBS),propagated,$(CHECKS)/clocks/ss.rpt) $(call check_pnr,scripts/clock_report.tcl,$(CHECKS)/clocks/ss.log)); \
	$(call check_step,clocks FF,$(CHECKS)/clocks/ff.log,CLOCK_JUDGED=0 CLOCK_INSERTION_LIMIT=$(CHECK_INSERTION_PS) CLOCK_SKEW_LIMIT=$(CHECK_SKEW_PS) $(call flat_env,func,FF,,$(TOP_SDC),$(CHECK_FF_LIBS),propagated,$(CHECKS)/clocks/ff.rpt) $(call check_pnr,scripts/clock_report.tcl,$(CHECKS)/clocks/ff.log)); \
	{ echo "stage $(CHECK_STAGE)"; cat $(CHECKS)/clocks/ss.rpt $(CHECKS)/clocks/ff.rpt; } > $(CHECKS)/clock_report.rpt; \
	grep -h '^FIGURE\|^FAIL' $(CHECKS)/clock_report.rpt || true; \
	exit $$status

# Floorplan targets, threshold share and hold buffers
target_env = TARGET_HOLD_PREFIX=$(CHECK_HOLD_PREFIX) TARGET_SLVT_PCT=$(CHECK_SLVT_PCT) TARGET_HOLD_PCT=$(CHECK_HOLD_PCT) \
  TARGET_TILE_START_PCT=$(CHECK_TILE_START_PCT) TARGET_TOP_START_PCT=$(CHECK_TOP_START_PCT) \
  TARGET_START_TOLERANCE_PCT=$(CHECK_START_TOLERANCE_PCT) TARGET_MACRO_HALO=$(CHECK_MACRO_HALO) \
  TARGET_CHANNEL_UM=$(CHECK_CHANNEL_UM) TARGET_TILES=$(CHECK_TILES)
# $(call target_run,PART,DATABASE,FOLDER)
target_run = $(call check_step,$(1) on $(2),$(3)/$(1).log,$(target_env) TARGET_PART=$(1) TARGET_DB=$(2) \
  TARGET_FIGURES=$(3)/$(1).figures $(call check_pnr,scripts/targets.tcl,$(3)/$(1).log))

check-targets:
	@mkdir -p $(CHECKS)/targets
	@$(call check_inputs,$(CHECK_TILE_FLOORPLAN) $(CHECK_TOP_FLOORPLAN) $(CHECK_TILE_DB) $(CHECK_TOP_DB))
	@rm -f $(CHECKS)/targets/*.figures; status=0; \
	$(call target_run,tile_start,$(CHECK_TILE_FLOORPLAN),$(CHECKS)/targets); \
	$(call target_run,top_start,$(CHECK_TOP_FLOORPLAN),$(CHECKS)/targets); \
	$(call target_run,tile,$(CHECK_TILE_DB),$(CHECKS)/targets); \
	$(call target_run,top,$(CHECK_TOP_DB),$(CHECKS)/targets); \
	$(call check_step,block,$(CHECKS)/targets/block.log,$(target_env) TARGET_PART=block \
	  TARGET_INPUTS='$(CHECKS)/targets/tile.figures $(CHECKS)/targets/top.figures' \
	  TARGET_FIGURES=$(CHECKS)/targets/block.figures $(call check_pnr,scripts/targets.tcl,$(CHECKS)/targets/block.log)); \
	{ echo "stage $(CHECK_STAGE): $(CHECK_TILE_DB) $(CHECK_TOP_DB)"; \
	  grep -h '^PASS\|^FAIL\|^FIGURE' $(CHECKS)/targets/{tile_start,top_start,tile,top,block}.log; } > $(CHECKS)/targets.rpt; \
	grep -v '^FIGURE' $(CHECKS)/targets.rpt; \
	exit $$status

# Scan shift through every chain, tile and top, from the netlists
scan_files = $(abspath $(MACRO_MODELS) $(1) $(SCAN_TB) tests/scan/$(2).sv)
check-scan: $(filter $(CHECKS)/%,$(CELL_MODELS))
	@mkdir -p $(CHECKS)/scan/tile $(CHECKS)/scan/top
	@echo "scan shift on the $(CHECK_STAGE) netlists: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)"
	@$(call check_inputs,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))
	@status=0; \
	$(call check_step,tile chains,$(CHECKS)/scan/tile/chains.log,python3 scripts/scan_chains.py --top tiu_tile \
	  --block tiu_tile --chains $(CHECK_CHAINS_TILE) --spare $(CHECK_SPARE_PREFIX) --include $(CHECKS)/scan/tile/chains.svh \
	  $(CHECK_TILE_NETLIST) > $(CHECKS)/scan/tile/chains.log 2>&1); \
	$(call check_step,tile shift,$(CHECKS)/scan/tile/sim.log,$(call check_sim,$(CHECKS)/scan/tile,tile_scan_tb,\
	  $(call scan_files,$(CHECK_TILE_NETLIST),tile_scan_tb),$(call check_cell_options,$(abspath $(CELL_MODELS))) +incdir+.,\
	  $(CHECKS)/scan/tile/sim.log)); \
	$(call check_step,top chains,$(CHECKS)/scan/top/chains.log,python3 scripts/scan_chains.py --top tiu \
	  --block tiu_tile --chains $(CHECK_CHAINS_TOP) --spare $(CHECK_SPARE_PREFIX) --include $(CHECKS)/scan/top/chains.svh \
	  $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) > $(CHECKS)/scan/top/chains.log 2>&1); \
	$(call check_step,top shift,$(CHECKS)/scan/top/sim.log,$(call check_sim,$(CHECKS)/scan/top,top_scan_tb,\
	  $(call scan_files,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),top_scan_tb),$(call check_cell_options,$(abspath $(CELL_MODELS))) +incdir+.,\
	  $(CHECKS)/scan/top/sim.log)); \
	{ echo "stage $(CHECK_STAGE)"; for level in tile top; do echo "$$level:"; \
	  grep -h '^chain\|passed\|MISMATCH\|ERROR\|scan chains' $(CHECKS)/scan/$$level/chains.log $(CHECKS)/scan/$$level/sim.log; done; } \
	  > $(CHECKS)/scan.rpt 2>&1 || true; \
	exit $$status

# Control outputs known after reset, on the RTL
check-fourstate:
	@mkdir -p $(CHECKS)/fourstate
	@status=0; \
	$(call check_step,four-state,$(CHECKS)/fourstate/sim.log,$(call check_sim,$(CHECKS)/fourstate,fourstate_tb,\
	  $(abspath $(CHECK_RTL_FILES) tests/fourstate/fourstate_tb.sv),-v $(CLOCK_GATE_MODEL),$(CHECKS)/fourstate/sim.log)); \
	grep -h 'UNKNOWN\|passed\|ERROR' $(CHECKS)/fourstate/sim.log > $(CHECKS)/fourstate.rpt || true; \
	exit $$status

# ERROR set and clear at one core_clk edge
# The edge is not seen at the ports, so a checker bound to the register slave judges the rule in an
# RTL run of the testbench's error_clears test, and fails the run unless a clear met an event on
# each bit. The sign-off testbench may not reach inside the design, so the checker runs only here.
CHECK_BENCH := $(if $(filter tiu_eco tiu_spares,$(CHECK_LEVEL)),$(ECO_SRC)/tb/tiu_tb.sv,\
  $(if $(filter tiu_status,$(CHECK_LEVEL)),$(STATUS_SRC)/tb/tiu_tb.sv,tb/tiu_tb.sv))
CHECK_BENCH_PERIOD_NS := 0.833
# $(call error_clears_sim,FOLDER,RTL_FILES)
error_clears_sim = $(call check_sim,$(1),tiu_tb,\
  $(abspath $(2) model/tiu_model_pkg.sv $(CHECK_BENCH) tb/csr_error_checker.sv),\
  -v $(CLOCK_GATE_MODEL) +test=error_clears +period_ns=$(CHECK_BENCH_PERIOD_NS),$(1)/sim.log)

check-error-clears:
	@mkdir -p $(CHECKS)/error_clears
	@status=0; \
	$(call check_step,error clears,$(CHECKS)/error_clears/sim.log,$(call error_clears_sim,$(CHECKS)/error_clears,$(CHECK_RTL_FILES))); \
	grep -h 'error clear checker\|ERROR\|BENCH' $(CHECKS)/error_clears/sim.log > $(CHECKS)/error_clears.rpt || true; \
	exit $$status

# Every check on a damaged input, each expected to fail with its own message
FAILS := $(CHECKS)/fail
# $(call expect_failure,LABEL,LOG,PATTERN,COMMAND)
expect_failure = if $(4); then status=1; echo "NOT FAILED $(1)"; \
  elif grep -q '$(3)' $(2); then echo "failed as expected: $(1): `grep -m1 '$(3)' $(2)`"; \
  else status=1; echo "FAILED OTHERWISE $(1), from $(2):"; tail -4 $(2); fi

own-checks-fail: $(filter $(CHECKS)/%,$(CELL_MODELS))
	@mkdir -p $(FAILS)/flat $(FAILS)/clocks $(FAILS)/targets $(FAILS)/scan $(FAILS)/fourstate
	@$(check_extract) $(call check_inputs,$(FLAT_INPUTS) $(CHECK_TILE_FLOORPLAN) $(CHECK_TOP_DB))
	@echo "failure runs on damaged copies of the $(CHECK_STAGE) inputs"
	@{ status=0; \
	python3 tests/cases/checks_damage/damage.py hop $(CHECK_TOP_NETLIST) $(FAILS)/flat/hop.spef; \
	$(call expect_failure,flat timing with a slow wire between tiles 3 and 4,$(FAILS)/flat/func_ss.log,^FAIL max .*tile3_to_tile4,\
	  $(call flat_env,func,SS,max min,$(TOP_SDC),$(CHECK_SS_LIBS),$(CHECK_FLAT_CLOCKS),$(FAILS)/flat/func_ss.rpt,$(FAILS)/flat/hop.spef) \
	  $(call check_pnr,scripts/flat_timing.tcl,$(FAILS)/flat/func_ss.log)); \
	python3 tests/cases/checks_damage/damage.py clock $(CHECK_TOP_NETLIST) $(FAILS)/clocks/clock.spef \
	  --tile $(CHECK_TILE_NETLIST); \
	$(call expect_failure,clocks with a long resistive clock branch into tile 5,$(FAILS)/clocks/ss.log,^FAIL core_clk,\
	  CLOCK_JUDGED=1 CLOCK_INSERTION_LIMIT=$(CHECK_INSERTION_PS) CLOCK_SKEW_LIMIT=$(CHECK_SKEW_PS) \
	  $(call flat_env,func,SS,,$(TOP_SDC),$(CHECK_SS_LIBS),propagated,$(FAILS)/clocks/ss.rpt,$(FAILS)/clocks/clock.spef) \
	  $(call check_pnr,scripts/clock_report.tcl,$(FAILS)/clocks/ss.log)); \
	DAMAGE_DB=$(CHECK_TOP_DB) DAMAGE_KIND=top DAMAGE_OUT=$(FAILS)/targets/top.odb \
	  $(call check_pnr,tests/cases/checks_damage/damage.tcl,$(FAILS)/targets/damage_top.log); \
	DAMAGE_DB=$(CHECK_TILE_FLOORPLAN) DAMAGE_KIND=floorplan DAMAGE_OUT=$(FAILS)/targets/tile_floorplan.odb \
	  $(call check_pnr,tests/cases/checks_damage/damage.tcl,$(FAILS)/targets/damage_floorplan.log); \
	$(call expect_failure,targets with tile 3 one row up,$(FAILS)/targets/top.log,^FAIL facing pins,\
	  $(target_env) TARGET_PART=top TARGET_DB=$(FAILS)/targets/top.odb TARGET_FIGURES=$(FAILS)/targets/top.figures \
	  $(call check_pnr,scripts/targets.tcl,$(FAILS)/targets/top.log)); \
	for item in "channel width" "channel cells" "top SLVT" "top hold buffers"; do \
	  grep -q "^FAIL $$item" $(FAILS)/targets/top.log && echo "failed as expected: targets, $$item: `grep -m1 "^FAIL $$item" $(FAILS)/targets/top.log`" \
	  || { status=1; echo "NOT FAILED targets, $$item"; }; done; \
	$(call expect_failure,targets with a third of the tile cells gone,$(FAILS)/targets/tile_start.log,^FAIL tile start,\
	  $(target_env) TARGET_PART=tile_start TARGET_DB=$(FAILS)/targets/tile_floorplan.odb TARGET_FIGURES=$(FAILS)/targets/tile_start.figures \
	  $(call check_pnr,scripts/targets.tcl,$(FAILS)/targets/tile_start.log)); \
	python3 scripts/scan_chains.py --top tiu_tile --block tiu_tile --chains $(CHECK_CHAINS_TILE) \
	  --include $(FAILS)/scan/chains.svh $(CHECK_TILE_NETLIST) > $(FAILS)/scan/chains.log 2>&1; \
	python3 tests/cases/checks_damage/damage.py chain $(CHECK_TILE_NETLIST) $(FAILS)/scan/tile.v > $(FAILS)/scan/damage.log; \
	$(call expect_failure,scan shift with one flop bypassed,$(FAILS)/scan/sim.log,MISMATCH,\
	  $(call check_sim,$(FAILS)/scan,tile_scan_tb,$(call scan_files,$(FAILS)/scan/tile.v,tile_scan_tb),\
	  $(call check_cell_options,$(abspath $(CELL_MODELS))) +incdir+.,$(FAILS)/scan/sim.log)); \
	$(call expect_failure,four-state with unknown valids for a cycle,$(FAILS)/fourstate/sim.log,UNKNOWN,\
	  $(call check_sim,$(FAILS)/fourstate,fourstate_tb,$(abspath $(CHECK_RTL_FILES) tests/fourstate/fourstate_tb.sv),\
	  -v $(CLOCK_GATE_MODEL) +inject_x,$(FAILS)/fourstate/sim.log)); \
	rm -rf $(FAILS)/error_clears; mkdir -p $(FAILS)/error_clears/src; \
	tar -cf - $(CHECK_RTL_FILES) | tar -xf - -C $(FAILS)/error_clears/src; \
	patch -s -d $(FAILS)/error_clears/src -p1 < tests/cases/checks_damage/csr_clear_wins.patch; \
	$(call expect_failure,error clears with the clear winning over the event,$(FAILS)/error_clears/sim.log,cleared at the edge of its own error event,\
	  $(call error_clears_sim,$(FAILS)/error_clears,$(addprefix $(FAILS)/error_clears/src/,$(CHECK_RTL_FILES)))); \
	exit $$status; } | tee $(CHECKS)/own_checks_fail.rpt

# Spare cells of release 1.2, as the specification plans them: per group two inverters, a buffer
# of each strength, two NAND2, two NOR2, an AO21, an OA21, an XOR2, an AO22 and two scan
# flip-flops, with a low and a high tie cell. A spare of each kind lies within 35 um of every
# standard cell, the spares take the planned share of the cell area, and the tie nets keep to M4
# and below.
CHECK_SPARE_PREFIX := spare_
CHECK_SPARE_DISTANCE_UM := 35
CHECK_SPARE_KINDS := inv INVx2_ASAP7_75t_R 2 low buf2 BUFx2_ASAP7_75t_R 1 low buf4 BUFx4_ASAP7_75t_R 1 low \
  nand2 NAND2x2_ASAP7_75t_R 2 high nor2 NOR2x2_ASAP7_75t_R 2 low ao21 AO21x2_ASAP7_75t_R 1 low \
  oa21 OA21x2_ASAP7_75t_R 1 high xor2 XOR2x2_ASAP7_75t_R 1 low ao22 AO22x2_ASAP7_75t_R 1 low \
  flop SDFHx2_ASAP7_75t_R 2 low
CHECK_SPARE_TIES := low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R
CHECK_SPARE_TIE_LAYERS := M1 M2 M3 M4
CHECK_SPARE_GROUPS_tile := 12
CHECK_SPARE_GROUPS_top := 27
CHECK_SPARE_SHARE_tile := 0.80 0.82
CHECK_SPARE_SHARE_top := 1.65 1.67
# Spares that fixes have taken: those of the STATUS fix in the 1.3 top
CHECK_SPARE_TAKEN_tile := 0
CHECK_SPARE_TAKEN_top := $(if $(filter tiu_status,$(CHECK_LEVEL)),7,0)
# $(call spare_env,PART,DATABASE)
spare_env = SPARE_DB=$(2) SPARE_TAKEN=$(CHECK_SPARE_TAKEN_$(1)) SPARE_PREFIX=$(CHECK_SPARE_PREFIX) SPARE_DISTANCE_UM=$(CHECK_SPARE_DISTANCE_UM) \
  SPARE_KINDS='$(CHECK_SPARE_KINDS)' SPARE_TIES='$(CHECK_SPARE_TIES)' SPARE_TIE_LAYERS='$(CHECK_SPARE_TIE_LAYERS)' \
  SPARE_GROUPS=$(CHECK_SPARE_GROUPS_$(1)) \
  SPARE_SHARE_MIN_PCT=$(word 1,$(CHECK_SPARE_SHARE_$(1))) SPARE_SHARE_MAX_PCT=$(word 2,$(CHECK_SPARE_SHARE_$(1)))
SPARE_CHECK_TILE_DB := $(SPARE_TILE)/6_final.odb
SPARE_CHECK_TOP_DB := $(if $(filter tiu_status,$(CHECK_LEVEL)),$(STATUS),$(SPARE_TOP))/6_final.odb

check-spares:
	@mkdir -p $(CHECKS)/spares
	@$(call check_inputs,$(SPARE_CHECK_TILE_DB) $(SPARE_CHECK_TOP_DB))
	@status=0; \
	$(call check_step,tile spares,$(CHECKS)/spares/tile.log,$(call spare_env,tile,$(SPARE_CHECK_TILE_DB)) \
	  $(call check_pnr,scripts/check_spares.tcl,$(CHECKS)/spares/tile.log)); \
	$(call check_step,top spares,$(CHECKS)/spares/top.log,$(call spare_env,top,$(SPARE_CHECK_TOP_DB)) \
	  $(call check_pnr,scripts/check_spares.tcl,$(CHECKS)/spares/top.log)); \
	grep -h '^spares:\|^FIGURE\|^FAIL\|^PASS' $(CHECKS)/spares/tile.log $(CHECKS)/spares/top.log > $(CHECKS)/spares.rpt || true; \
	cat $(CHECKS)/spares.rpt; \
	exit $$status

# The spare check on damaged copies of the 1.2 tile must fail, once for each fault, with its own
# message: a group without its flip-flops, a spare input off its tie net, a spare output that
# drives another cell, a spare taken by a fix with an input left open, and a spare without its
# dont-touch mark
SPARE_FAILS := $(CHECKS)/fail/spares
# $(call spare_damage,CASE)
spare_damage = DAMAGE_DB=$(SPARE_CHECK_TILE_DB) DAMAGE_CASE=$(1) DAMAGE_OUT=$(SPARE_FAILS)/$(1).odb \
  $(call check_pnr,tests/cases/spares_damage/damage.tcl,$(SPARE_FAILS)/damage_$(1).log)
# $(call spare_damaged_check,CASE[,MORE_ENVIRONMENT])
spare_damaged_check = $(call spare_env,tile,$(SPARE_FAILS)/$(1).odb) $(2) \
  $(call check_pnr,scripts/check_spares.tcl,$(SPARE_FAILS)/$(1).log)

check-spares-fails:
	@mkdir -p $(SPARE_FAILS)
	@$(call check_inputs,$(SPARE_CHECK_TILE_DB))
	@{ status=0; \
	$(call spare_damage,group); \
	$(call expect_failure,spares without the flip-flops of group 1,$(SPARE_FAILS)/group.log,has 0 spares of kind flop,\
	  $(call spare_damaged_check,group)); \
	$(call spare_damage,input); \
	$(call expect_failure,spares with a NAND2 input off its tie net,$(SPARE_FAILS)/input.log,spare_g002_nand2_0/A is not tied,\
	  $(call spare_damaged_check,input)); \
	$(call spare_damage,output); \
	$(call expect_failure,spares with an inverter output that drives the other,$(SPARE_FAILS)/output.log,spare_g003_inv_0/Y drives net,\
	  $(call spare_damaged_check,output)); \
	$(call spare_damage,taken); \
	$(call expect_failure,spares with a taken inverter whose input is open,$(SPARE_FAILS)/taken.log,spare_g003_inv_0/A of a taken spare is open,\
	  $(call spare_damaged_check,taken,SPARE_TAKEN=1)); \
	$(call spare_damage,touch); \
	$(call expect_failure,spares with an XOR2 not marked dont-touch,$(SPARE_FAILS)/touch.log,spare_g004_xor2_0 is not marked dont-touch,\
	  $(call spare_damaged_check,touch)); \
	exit $$status; } | tee $(SPARE_FAILS)/spares_fails.rpt
