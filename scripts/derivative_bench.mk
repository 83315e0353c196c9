# Release 3.0's bench on the RTL: release 2.1's runs and the tag limits at 40 cores, the same bench
# at other core counts, and its core-count check on an RTL left at 16 cores per lane

.PHONY: derivative-bench derivative-bench-release-2-1 derivative-bench-sizes derivative-bench-count-test

DERIVATIVE_BENCH_RUNS := grade_1ghz_lp/design.json
DERIVATIVE_BENCH_JOBS := 4
DERIVATIVE_SIZES := 12 16

# CORES_PER_LANE of the top in an RTL folder
rtl_cores_per_lane = sed -n 's/^ *parameter CORES_PER_LANE *= *\([0-9][0-9]*\).*/\1/p' $(1)/nisqually_ptd.v

# The runs of a design.json, a line each as rtl_bench.sh takes them (test, seed, other plusargs),
# with further plusargs appended
bench_run_lines = python3 -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	[print(" ".join([w[6:] for w in r.split() if w[:6] == "+test="] + [w[6:] for w in r.split() if w[:6] == "+seed="] \
		+ [w for w in r.split() if w[:6] not in ("+test=", "+seed=")] + sys.argv[2:])) for r in runs]' $(1) $(2)

# $(call bench_all,RTL,SOURCES,OUT,PLUSARGS): the tag-limit run builds the bench, then release 2.1's
# runs go four at a time. Each run keeps its log as OUT/TEST.SEED.log.
define bench_all
( mkdir -p $(3) && rm -f $(3)/*.*.log; \
	start=$$(date +%s); \
	status=0; \
	RTL_BENCH_PERIOD_NS=1.0 scripts/rtl_bench.sh $(1) $(2)/model $(2)/tb $(3) tags 1 $(4) > $(3)/tags.out 2>&1 \
		|| status=1; \
	test -x $(3)/obj/bench || { tail -20 $(3)/tags.out; exit 1; }; \
	$(call bench_run_lines,$(DERIVATIVE_BENCH_RUNS),$(4)) \
		| RTL_BENCH_PERIOD_NS=1.0 xargs -P $(DERIVATIVE_BENCH_JOBS) -L 1 \
			sh -c 'scripts/rtl_bench.sh "$$@" > /dev/null 2>&1' run $(1) $(2)/model $(2)/tb $(3) \
		|| status=1; \
	for log in $(3)/*.*.log; do \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result="FAIL: $$(grep -m 1 'BENCH FAIL' $$log)"; status=1; fi; \
		echo "$$(basename $$log .log): $$result"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "$(3): $$(ls $(3)/*.*.log | wc -l) runs in $$(($$(date +%s) - start)) s"; \
	exit $$status )
endef

# At 40 cores the bench takes its own count, as in the sign-off, which gives no plusarg.
derivative-bench: $(DERIVATIVE_SRC)/applied
	$(call bench_all,$(DERIVATIVE_SRC)/rtl,$(DERIVATIVE_SRC),$(DERIVATIVE)/bench,)

# The same bench on release 2.1's RTL, at the count that its top states
derivative-bench-release-2-1: $(DERIVATIVE_SRC)/applied $(LOW_POWER_SRC)/applied
	cores=$$($(call rtl_cores_per_lane,$(LOW_POWER_SRC)/rtl)); \
	test -n "$$cores" || { echo "no CORES_PER_LANE in $(LOW_POWER_SRC)/rtl"; exit 1; }; \
	$(call bench_all,$(LOW_POWER_SRC)/rtl,$(DERIVATIVE_SRC),$(DERIVATIVE)/bench_release_2_1,+cores_per_lane=$$cores)

# Copies of the derivative's RTL with the top's default changed, each under the bench at its count
derivative-bench-sizes: $(DERIVATIVE_SRC)/applied
	status=0; \
	for size in $(DERIVATIVE_SIZES); do \
		folder=$(DERIVATIVE)/sizes_$$size; \
		rm -rf $$folder/rtl; \
		mkdir -p $$folder; \
		cp -r $(DERIVATIVE_SRC)/rtl $$folder/rtl; \
		sed -i 's/^\( *parameter CORES_PER_LANE *= *\)[0-9][0-9]*/\1'$$size'/' $$folder/rtl/nisqually_ptd.v; \
		cores=$$($(call rtl_cores_per_lane,$$folder/rtl)); \
		test "$$cores" = "$$size" || { echo "$$folder/rtl: CORES_PER_LANE is '$$cores', not $$size"; exit 1; }; \
		$(call bench_all,$$folder/rtl,$(DERIVATIVE_SRC),$$folder/bench,+cores_per_lane=$$cores) || status=1; \
	done; \
	exit $$status

# The 40-core bench must stop at its core-count check on the derivative's RTL left at 16 cores per lane.
DERIVATIVE_COUNT_TEST := $(DERIVATIVE)/bench_count_test
derivative-bench-count-test: $(DERIVATIVE_SRC)/applied
	rm -rf $(DERIVATIVE_COUNT_TEST)
	mkdir -p $(DERIVATIVE_COUNT_TEST)
	cp -r $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_COUNT_TEST)/rtl
	sed -i 's/^\( *parameter CORES_PER_LANE *= *\)[0-9][0-9]*/\116/' $(DERIVATIVE_COUNT_TEST)/rtl/nisqually_ptd.v
	test "$$($(call rtl_cores_per_lane,$(DERIVATIVE_COUNT_TEST)/rtl))" = 16
	! RTL_BENCH_PERIOD_NS=1.0 scripts/rtl_bench.sh $(DERIVATIVE_COUNT_TEST)/rtl $(DERIVATIVE_SRC)/model $(DERIVATIVE_SRC)/tb \
		$(DERIVATIVE_COUNT_TEST)/bench tags 1 > $(DERIVATIVE_COUNT_TEST)/tags.log 2>&1
	grep -m 1 'BENCH FAIL core count' $(DERIVATIVE_COUNT_TEST)/tags.log || { tail -20 $(DERIVATIVE_COUNT_TEST)/tags.log; \
		echo "derivative-bench-count-test: the run failed without the core-count message"; exit 1; }
	echo "derivative-bench-count-test: the 40-core bench refused the RTL at 16 cores per lane, as it must"
