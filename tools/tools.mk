# Tool names and command lines, included by the Makefile and by flow/top/top.mk

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# Synthesis of one level by tools/synth.tcl
# $(call synth_run,TOP,RTL_FILES,SDC,BLACKBOXES,NETLIST)
synth_run = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
  SYNTH_OUT='$(5)' SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(THREADS)' \
  $(SYNTH) --run-record $(basename $(5)).record.json tools/synth.tcl 2>&1 | tee $(basename $(5)).log

# Options of the layout tool's own, which the layout scripts read by step
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# A layout stage: an OpenROAD-command script with the stage's files in the environment
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# Reference for the equivalence check, with the scan outputs taken off
# $(call equiv_ref,TOP,RTL_FILES,REFERENCE,REMOVED_PORTS)
equiv_ref = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
  $(addprefix --remove-port ,$(4)) -o $(3) --findings $(3).findings $(2)

# Equivalence job: run in the job's own folder (real path), inputs one folder below
# $(call equiv_run,FOLDER,JOB)
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config $(2) 2>&1 | tee equiv.log

# Cone proofs of the ECO plan, one job a netlist pair
CONE_PROVER = python3 tools/equiv_cones.py --tool $(EQUIV)

# A script whose output goes to the terminal, such as a check
# $(call pnr_script,SCRIPT)
pnr_script = $(PNR) -no_splash -threads $(THREADS) -exit $(1)

# Job file for one level
# $(call equiv_job,TOP,CLOCKS,SCAN_ENABLE,JOB)
equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(SLOW_LIBS))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(2)]" \
  "constants: {$(3): 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: equiv.json" > $(4)
comma := ,
empty :=
space := $(empty) $(empty)

# Every tool of the flow must be installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
