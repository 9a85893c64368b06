# The STATUS tests of release 1.3 on the 1.1 RTL, whose two STATUS faults they were written for

# The testbench reports its verdict as a BENCH line, so a run passes only with BENCH PASS. Each
# test must fail there with its own message.
STATUS_TESTS_FAIL := $(BUILD)/status_tests_fail
# $(call status_tests_sim,TEST)
status_tests_sim = $(call check_sim,$(STATUS_TESTS_FAIL)/$(1),tiu_tb,\
  $(abspath $(ECO_RTL_FILES) $(STATUS_SRC)/model/tiu_model_pkg.sv $(STATUS_SRC)/tb/tiu_tb.sv),\
  -v $(CLOCK_GATE_MODEL) +test=$(1) +period_ns=$(CHECK_BENCH_PERIOD_NS),$(STATUS_TESTS_FAIL)/$(1)/sim.log) \
  && grep -q '^BENCH PASS' $(STATUS_TESTS_FAIL)/$(1)/sim.log

.PHONY: check-status-tests-fails
check-status-tests-fails: $(STATUS_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(STATUS_TESTS_FAIL)
	@mkdir -p $(STATUS_TESTS_FAIL)/status_busy_edges $(STATUS_TESTS_FAIL)/status_slot_edges
	@{ status=0; \
	$(call expect_failure,busy read at every edge of a record's hand-over on the 1.1 RTL,\
	  $(STATUS_TESTS_FAIL)/status_busy_edges/sim.log,STATUS reads 00000000 at 4 edges after the first beat,\
	  $(call status_tests_sim,status_busy_edges)); \
	$(call expect_failure,bit 3 with one slot loading on the 1.1 RTL,\
	  $(STATUS_TESTS_FAIL)/status_slot_edges/sim.log,STATUS reads 0000000d,\
	  $(call status_tests_sim,status_slot_edges)); \
	exit $$status; } | tee $(STATUS_TESTS_FAIL)/report.rpt
