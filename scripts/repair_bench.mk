# The repair's bench tests on an RTL from before the repair: each must fail with its own line.
# REPAIR_BENCH_CORES goes to the bench as +cores_per_lane and is read from the RTL's top if empty.

REPAIR_BENCH_RTL ?=
REPAIR_BENCH_SRC ?=
REPAIR_BENCH_OUT ?= build/repair_bench
REPAIR_BENCH_CORES ?=
REPAIR_BENCH_PERIOD_NS ?= 1.0
REPAIR_BENCH_SEED ?= 1
REPAIR_BENCH_TESTS ?= dense_pause return_wait reenable status_pair

# The start of the failure line of each test
REPAIR_BENCH_FAILURE_dense_pause := BENCH FAIL dense_pause: dropped_words [1-9]
REPAIR_BENCH_FAILURE_return_wait := BENCH FAIL return_wait: tag [0-9]*: no return record offered within 100 cycles
REPAIR_BENCH_FAILURE_reenable := BENCH FAIL reenable case 1 (full IP cut by the disable): tag 29 record 2 is target
REPAIR_BENCH_FAILURE_status_pair := BENCH FAIL status_pair: two requests [0-9]* clk_rx cycles apart gave 1 status record
REPAIR_BENCH_FAILURE_pop_pairs := BENCH FAIL pop_pairs: trace words dropped with pops 2 cycles apart on tag 17

repair_bench_cores = $(or $(REPAIR_BENCH_CORES),$(shell sed -n \
	's/^ *parameter CORES_PER_LANE *= *\([0-9][0-9]*\).*/\1/p' $(REPAIR_BENCH_RTL)/nisqually_ptd.v 2>/dev/null))

# $(call repair_bench_fail_run,TEST): the run must fail, and with the test's own line
define repair_bench_fail_run
	if RTL_BENCH_PERIOD_NS=$(REPAIR_BENCH_PERIOD_NS) scripts/rtl_bench.sh $(REPAIR_BENCH_RTL) $(REPAIR_BENCH_SRC)/model \
		$(REPAIR_BENCH_SRC)/tb $(REPAIR_BENCH_OUT) $(1) $(REPAIR_BENCH_SEED) +cores_per_lane=$(repair_bench_cores) \
		> $(REPAIR_BENCH_OUT)/$(1).out 2>&1; then \
		echo "repair-bench-fail: $(1) passed on $(REPAIR_BENCH_RTL)"; exit 1; fi
	grep -m 1 '$(REPAIR_BENCH_FAILURE_$(1))' $(REPAIR_BENCH_OUT)/$(1).out || { tail -20 $(REPAIR_BENCH_OUT)/$(1).out; \
		echo "repair-bench-fail: $(1) did not fail with '$(REPAIR_BENCH_FAILURE_$(1))'"; exit 1; }

endef

.PHONY: repair-bench-fail
repair-bench-fail:
	test -f $(REPAIR_BENCH_RTL)/nisqually_ptd.v || { echo "repair-bench-fail: no RTL in '$(REPAIR_BENCH_RTL)'"; exit 1; }
	test -f $(REPAIR_BENCH_SRC)/tb/nisqually_ptd_tb.sv -a -f $(REPAIR_BENCH_SRC)/model/ptd_model.sv \
		|| { echo "repair-bench-fail: no bench and model in '$(REPAIR_BENCH_SRC)'"; exit 1; }
	test -n "$(repair_bench_cores)" || { echo "repair-bench-fail: no CORES_PER_LANE in $(REPAIR_BENCH_RTL)"; exit 1; }
	mkdir -p $(REPAIR_BENCH_OUT)
	$(foreach test,$(REPAIR_BENCH_TESTS),$(call repair_bench_fail_run,$(test)))
	echo "repair-bench-fail: $(REPAIR_BENCH_TESTS) failed on $(REPAIR_BENCH_RTL), as they must"
