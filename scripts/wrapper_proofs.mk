# Formal proofs that release 2.1's gated macro wrappers equal release 2.0's, each with a control copy that must fail.
# The .sby files in tests/proofs name the paths below, relative to the top of the checkout.

WRAPPER_PROOF_DIR := $(LOW_POWER)/proofs/wrappers
WRAPPER_PROOF_LIMIT := 300
WRAPPER_PROOF_TARGETS := wrapper-proof-sram-256x64 wrapper-proof-sram-128x64 wrapper-proof-regfile-128x64

.PHONY: wrapper-proofs $(WRAPPER_PROOF_TARGETS)

wrapper-proofs: $(WRAPPER_PROOF_TARGETS)

# Functional, test-mode and control runs of one .sby file: $(1) target, $(2) .sby file, $(3) run folder.
# Each run is one solver process (-j 1) under a time limit. Both proofs must pass by induction and the control
# must fail in the base case, and a run that times out, errors or is undecided fails.
define wrapper_proof_runs
	@mkdir -p $(3)
	@for task in functional test_mode control; do \
		start=$$(date +%s); \
		timeout --kill-after=30 $(WRAPPER_PROOF_LIMIT) sby -j 1 -f -d $(3)/$$task $(2) $$task > $(3)/$$task.log 2>&1; \
		echo $$? > $(3)/$$task.rc; \
		echo $$(( $$(date +%s) - start )) > $(3)/$$task.seconds; \
		echo "$(1): $$task exit $$(cat $(3)/$$task.rc), status $$(cat $(3)/$$task/status 2>/dev/null || echo none)," \
			"$$(cat $(3)/$$task.seconds) s"; \
	done

	@cd $(3); \
	verdict=PASS; \
	for task in functional test_mode; do \
		status=$$(cut -d' ' -f1 $$task/status 2>/dev/null); \
		if [ "$$(cat $$task.rc)" != 0 ] || [ "$$status" != PASS ]; then \
			echo "$(1): $$task proof did not pass (status $${status:-none}, log $(3)/$$task.log)"; \
			verdict=FAIL; \
		elif ! grep -q 'summary: successful proof by k-induction' $$task.log; then \
			echo "$(1): $$task proof passed without induction (log $(3)/$$task.log)"; \
			verdict=FAIL; \
		fi; \
	done; \
	status=$$(cut -d' ' -f1 control/status 2>/dev/null); \
	if [ "$$(cat control.rc)" != 2 ] || [ "$$status" != FAIL ]; then \
		echo "$(1): control did not fail (status $${status:-none}, log $(3)/control.log)"; \
		verdict=FAIL; \
	elif ! grep -q 'counterexample trace \[basecase\]' control.log; then \
		echo "$(1): control failed without a base-case trace (log $(3)/control.log)"; \
		verdict=FAIL; \
	fi; \
	echo "$(1): $$verdict (functional $$(cat functional.seconds) s, test_mode $$(cat test_mode.seconds) s," \
		"control $$(cat control.seconds) s)"; \
	[ $$verdict = PASS ]
endef

# Copies of the gated wrappers under a module name of their own
# Each control copy clocks a macro port on the wrong enable, so a read that is not a write never reaches the macro.
WRAPPER_COPY_DEPS := $(LOW_POWER_SRC)/applied scripts/proof_copy.py

$(WRAPPER_PROOF_DIR)/%_gated.v: $(WRAPPER_COPY_DEPS)
	python3 scripts/proof_copy.py --rtl $(LOW_POWER_SRC)/rtl/$*.v --out $@ --rename $* $*_gated

$(WRAPPER_PROOF_DIR)/ptd_sram_%_control.v: $(WRAPPER_COPY_DEPS)
	python3 scripts/proof_copy.py --rtl $(LOW_POWER_SRC)/rtl/ptd_sram_$*.v --out $@ \
		--rename ptd_sram_$* ptd_sram_$*_gated --replace ".enable      (enable)," ".enable      (write),"

$(WRAPPER_PROOF_DIR)/ptd_regfile_128x64_control.v: $(WRAPPER_COPY_DEPS)
	python3 scripts/proof_copy.py --rtl $(LOW_POWER_SRC)/rtl/ptd_regfile_128x64.v --out $@ \
		--rename ptd_regfile_128x64 ptd_regfile_128x64_gated \
		--replace ".enable      (read_enable)," ".enable      (write_enable),"

# One target per wrapper kind
WRAPPER_PROOF_COMMON := tests/proofs/wrapper_cells.sv $(GRADE_SRC)/applied

wrapper-proof-sram-256x64: $(addprefix $(WRAPPER_PROOF_DIR)/ptd_sram_256x64_,gated.v control.v) \
		tests/proofs/wrapper_sram_256x64.sby tests/proofs/wrapper_sram_256x64.sv \
		rtl/sram_models/fakeram_256x64.v $(WRAPPER_PROOF_COMMON)
	$(call wrapper_proof_runs,$@,tests/proofs/wrapper_sram_256x64.sby,$(WRAPPER_PROOF_DIR)/sram_256x64)

wrapper-proof-sram-128x64: $(addprefix $(WRAPPER_PROOF_DIR)/ptd_sram_128x64_,gated.v control.v) \
		tests/proofs/wrapper_sram_128x64.sby tests/proofs/wrapper_sram_128x64.sv \
		rtl/sram_models/fakeram7_128x64.v $(WRAPPER_PROOF_COMMON)
	$(call wrapper_proof_runs,$@,tests/proofs/wrapper_sram_128x64.sby,$(WRAPPER_PROOF_DIR)/sram_128x64)

wrapper-proof-regfile-128x64: $(addprefix $(WRAPPER_PROOF_DIR)/ptd_regfile_128x64_,gated.v control.v) \
		tests/proofs/wrapper_regfile_128x64.sby tests/proofs/wrapper_regfile_128x64.sv \
		rtl/sram_models/fakeregfile_128x64.v $(WRAPPER_PROOF_COMMON)
	$(call wrapper_proof_runs,$@,tests/proofs/wrapper_regfile_128x64.sby,$(WRAPPER_PROOF_DIR)/regfile_128x64)
