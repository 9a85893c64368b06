# How the project's own checks (scripts/checks.mk) run the layout tool and the simulator

CHECK_THREADS := 4

# A check script in laypnr, with its output in a log
# $(call check_pnr,SCRIPT,LOG)
check_pnr = $(PNR) -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1

# Four-state simulation in poppy, which exits 1 on $$error; the run's files stay in its folder
# $(call check_sim,FOLDER,TOP,FILES,OPTIONS,LOG)
check_sim = ( cd $(1) && $(SIM) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1 \
  --top $(2) $(4) $(3) > $(abspath $(5)) 2>&1 )

# Gate-level netlists run on the cells' behavioral models, with their timing checks left out
# $(call check_cell_options,MODEL_FILES)
check_cell_options = -nospecify $(addprefix -v ,$(1))

# Every register of one module starts at 1, as in the sign-off mutant runs
# $(call check_ones_start,MODULE)
check_ones_start = --two-state=1 --two-state-module $(1)
