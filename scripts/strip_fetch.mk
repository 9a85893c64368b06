# Code word fetches of the strip builder against the record's code word count

# A fetch past the record's last code word changes no segment and no hit, only the cycles in which
# the walk reads vertices, and the testbench at the ports does not judge those. A checker bound to
# the strip builder judges every fetch in an RTL run of the strip tests, and fails the run on a
# fetch past the end or when it has checked none. The sign-off testbench may not reach inside the
# design, so the checker runs only here.
STRIP_FETCH_TESTS := strips,segments,repeats
STRIP_FETCH_PATCH := tests/mutants/walk_wait_load.patch

# The run starts with every register of the top at 1, as the sign-off mutant runs do. The strip
# builder loads its code word count before the count is first read, so only a count that missed its
# load can let the walk run past the end, and only from a power-up value above the record's count.
# Ones give 127, above every record's 64 words at most. From an unknown or a zero start such a
# count stops the walk instead, which the testbench already catches.
STRIP_FETCH_START = $(call check_ones_start,tiu)

# $(call strip_fetch_sim,FOLDER,RTL_FILES)
strip_fetch_sim = $(call check_sim,$(1),tiu_tb,\
  $(abspath $(2) model/tiu_model_pkg.sv $(CHECK_BENCH) tb/strip_fetch_checker.sv),\
  -v $(CLOCK_GATE_MODEL) $(STRIP_FETCH_START) +test=$(STRIP_FETCH_TESTS) +period_ns=$(CHECK_BENCH_PERIOD_NS),$(1)/sim.log)

# A run without the all-ones start has not tested the rule
strip_fetch_inputs = $(if $(strip $(STRIP_FETCH_START)),,echo "FAIL no all-ones start for the simulator (check_ones_start)"; exit 1;) \
  $(call check_inputs,$(CHECK_RTL_FILES) $(CHECK_BENCH))

.PHONY: check-strip-fetch check-strip-fetch-fails

check-strip-fetch:
	@$(strip_fetch_inputs)
	@mkdir -p $(CHECKS)/strip_fetch
	@status=0; \
	$(call check_step,strip fetches,$(CHECKS)/strip_fetch/sim.log,$(call strip_fetch_sim,$(CHECKS)/strip_fetch,$(CHECK_RTL_FILES))); \
	grep -h 'strip fetch checker\|ERROR\|BENCH' $(CHECKS)/strip_fetch/sim.log > $(CHECKS)/strip_fetch/report.rpt || true; \
	cat $(CHECKS)/strip_fetch/report.rpt; \
	exit $$status

# The same run on a copy of the RTL with the count's load condition held at 0 must fail with the
# checker's message. The copy keeps the paths below its source folder, so the patch applies to the
# 1.0 RTL and to the ECO copy alike.
STRIP_FETCH_FAIL := $(CHECKS)/strip_fetch_fail
STRIP_FETCH_ROOT := $(if $(filter tiu_eco tiu_spares,$(CHECK_LEVEL)),$(ECO_SRC),$(if $(filter tiu_status,$(CHECK_LEVEL)),$(STATUS_SRC),.))
STRIP_FETCH_NAMES := $(patsubst $(STRIP_FETCH_ROOT)/%,%,$(CHECK_RTL_FILES))

check-strip-fetch-fails:
	@$(strip_fetch_inputs)
	@rm -rf $(STRIP_FETCH_FAIL)
	@mkdir -p $(STRIP_FETCH_FAIL)/src
	@tar -C $(STRIP_FETCH_ROOT) -cf - $(STRIP_FETCH_NAMES) | tar -xf - -C $(STRIP_FETCH_FAIL)/src
	@patch -s -d $(STRIP_FETCH_FAIL)/src -p1 --no-backup-if-mismatch < $(STRIP_FETCH_PATCH)
	@status=0; \
	{ $(call expect_failure,strip fetches with the code word count never loaded,$(STRIP_FETCH_FAIL)/sim.log,code word fetches past the record,\
	  $(call strip_fetch_sim,$(STRIP_FETCH_FAIL),$(addprefix $(STRIP_FETCH_FAIL)/src/,$(STRIP_FETCH_NAMES)))); \
	  grep -h 'strip fetch checker\|BENCH' $(STRIP_FETCH_FAIL)/sim.log; } > $(STRIP_FETCH_FAIL)/report.rpt; \
	cat $(STRIP_FETCH_FAIL)/report.rpt; \
	exit $$status
