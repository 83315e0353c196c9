# Induction proof that mutant 27 (continue_end[1] of lane 0) changes no packet end.
# Runs outside CI. The control copy carries the stuck bit onto the continuing path and must fail.

MUTANT_PROOF_DIR := build/mutant_proof
MUTANT_PROOF_LIMIT := 900
MUTANT_PROOF_RTL ?= rtl/ptd_lane.v
MUTANT_PROOF_SHADOW ?= tests/cases/lane_continue_end_shadow.vh
MUTANT_PROOF_CORE_SHADOW ?= tests/cases/lane_continue_end_shadow_core.vh

.PHONY: mutant-proof

mutant-proof:
	@python3 scripts/mutant_proof.py --rtl $(MUTANT_PROOF_RTL) \
		--shadow $(MUTANT_PROOF_SHADOW) --core-shadow $(MUTANT_PROOF_CORE_SHADOW) \
		--out $(MUTANT_PROOF_DIR) \
		|| { echo "mutant-proof: FAIL, no proof copy"; exit 1; }

	@# The solver must be z3, because the installed Yices can pass a false property over 64-bit sums.
	@cd $(MUTANT_PROOF_DIR) && for run in proof control; do \
		rm -rf $$run; \
		timeout $(MUTANT_PROOF_LIMIT) sby -f $$run.sby > $$run.log 2>&1; \
		echo $$? > $$run.rc; \
		echo "$$run: exit $$(cat $$run.rc), status $$(cat $$run/status 2>/dev/null || echo none)"; \
	done

	@cd $(MUTANT_PROOF_DIR); \
	proof_status=$$(cut -d' ' -f1 proof/status 2>/dev/null); \
	control_status=$$(cut -d' ' -f1 control/status 2>/dev/null); \
	verdict=PASS; \
	if [ "$$(cat proof.rc)" != 0 ] || [ "$$proof_status" != PASS ]; then \
		echo "mutant-proof: proof did not pass (status $${proof_status:-none}, log $(MUTANT_PROOF_DIR)/proof.log)"; \
		verdict=FAIL; \
	fi; \
	if [ "$$(cat control.rc)" != 2 ] || [ "$$control_status" != FAIL ]; then \
		echo "mutant-proof: control did not fail (status $${control_status:-none}, log $(MUTANT_PROOF_DIR)/control.log)"; \
		verdict=FAIL; \
	elif ! grep -q 'counterexample trace \[basecase\]' control.log; then \
		echo "mutant-proof: control failed without a base-case trace (log $(MUTANT_PROOF_DIR)/control.log)"; \
		verdict=FAIL; \
	fi; \
	echo "mutant-proof: $$verdict (proof $${proof_status:-none}, control $${control_status:-none})"; \
	[ $$verdict = PASS ]
