# Formal proofs on the 1 GHz grade's RTL and on release 3.2's lane, each with a control copy that must fail.
# The .sby files in tests/proofs name the paths below, relative to the top of the checkout.

PROOF_DIR := $(GRADE)/proofs
PROOF_LIMIT := 600
SATURATION_DIR := $(PROOF_DIR)/saturation
SLOT_MUTANT_DIR := $(PROOF_DIR)/slot_mutant

.PHONY: saturation-proof slot-mutant-proof

# Proof and control runs of one .sby file: $(1) target, $(2) .sby file, $(3) run folder.
# Each run is one solver process (-j 1) under a time limit, and a run that times out, errors or is undecided fails.
define proof_pair
	@for task in proof control; do \
		start=$$(date +%s); \
		timeout --kill-after=30 $(PROOF_LIMIT) sby -j 1 -f -d $(3)/$$task $(2) $$task > $(3)/$$task.log 2>&1; \
		echo $$? > $(3)/$$task.rc; \
		echo $$(( $$(date +%s) - start )) > $(3)/$$task.seconds; \
		echo "$(1): $$task exit $$(cat $(3)/$$task.rc), status $$(cat $(3)/$$task/status 2>/dev/null || echo none)," \
			"$$(cat $(3)/$$task.seconds) s"; \
	done

	@cd $(3); \
	proof_status=$$(cut -d' ' -f1 proof/status 2>/dev/null); \
	control_status=$$(cut -d' ' -f1 control/status 2>/dev/null); \
	verdict=PASS; \
	if [ "$$(cat proof.rc)" != 0 ] || [ "$$proof_status" != PASS ]; then \
		echo "$(1): proof did not pass (status $${proof_status:-none}, log $(3)/proof.log)"; \
		verdict=FAIL; \
	elif ! grep -q 'summary: successful proof by k-induction' proof.log; then \
		echo "$(1): proof passed without induction (log $(3)/proof.log)"; \
		verdict=FAIL; \
	fi; \
	if [ "$$(cat control.rc)" != 2 ] || [ "$$control_status" != FAIL ]; then \
		echo "$(1): control did not fail (status $${control_status:-none}, log $(3)/control.log)"; \
		verdict=FAIL; \
	elif ! grep -q 'counterexample trace \[basecase\]' control.log; then \
		echo "$(1): control failed without a base-case trace (log $(3)/control.log)"; \
		verdict=FAIL; \
	fi; \
	echo "$(1): $$verdict (proof $${proof_status:-none} in $$(cat proof.seconds) s," \
		"control $${control_status:-none} in $$(cat control.seconds) s)"; \
	[ $$verdict = PASS ]
endef

# Saturation of discarded_words
# The control copy counts past all ones, because its saturation test is cut from the dispatcher.
saturation-proof: $(SATURATION_DIR)/ptd_dispatch_control.v tests/proofs/dispatch_saturation.sby \
		tests/proofs/dispatch_saturation.sv
	$(call proof_pair,saturation-proof,tests/proofs/dispatch_saturation.sby,$(SATURATION_DIR))

$(SATURATION_DIR)/ptd_dispatch_control.v: $(GRADE_SRC)/applied scripts/proof_copy.py
	python3 scripts/proof_copy.py --rtl $(GRADE_SRC)/rtl/ptd_dispatch.v --out $@ \
		--replace "(trace_discard || config_ignored) && discarded_count != {32{1'b1}}" \
		"(trace_discard || config_ignored)"

# Lane 0 slot-placement mutant
# Both copies write the six clock gates as enables. The mutant holds bit 2 of the sum at 0, and the control
# holds bit 1, which the bench kills.
SLOT_SUM := offset[14:12] + 3'd1 == z[2:0]
SLOT_COPIES := $(addprefix $(SLOT_MUTANT_DIR)/,ptd_lane.v ptd_lane_mutant.v ptd_lane_control.v)

slot-mutant-proof: $(SLOT_COPIES) tests/proofs/lane_slot_mutant.sby tests/proofs/lane_slot_miter.sv
	$(call proof_pair,slot-mutant-proof,tests/proofs/lane_slot_mutant.sby,$(SLOT_MUTANT_DIR))

# $(call slot_copies,FOLDER,SOURCE,STAMP): lane 0 of SOURCE/rtl in FOLDER, with its mutant and control copies
define slot_copies
$(1)/ptd_lane.v: $(3) scripts/proof_copy.py
	python3 scripts/proof_copy.py --rtl $(2)/rtl/ptd_lane.v --out $$@ --gates 6

$(1)/ptd_lane_mutant.v: $(3) scripts/proof_copy.py
	python3 scripts/proof_copy.py --rtl $(2)/rtl/ptd_lane.v --out $$@ --gates 6 \
		--rename ptd_lane ptd_lane_mutant --replace "$$(SLOT_SUM)" "((offset[14:12] + 3'd1) & 3'b011) == z[2:0]"

$(1)/ptd_lane_control.v: $(3) scripts/proof_copy.py
	python3 scripts/proof_copy.py --rtl $(2)/rtl/ptd_lane.v --out $$@ --gates 6 \
		--rename ptd_lane ptd_lane_mutant --replace "$$(SLOT_SUM)" "((offset[14:12] + 3'd1) & 3'b101) == z[2:0]"
endef
$(eval $(call slot_copies,$(SLOT_MUTANT_DIR),$(GRADE_SRC),$(GRADE_SRC)/applied))

# The same mutant on release 3.2's lane at the derivative's 20 cores per lane,
# the lane that the sign-off's draw of release 3.2 mutates; the lane file is
# release 2.2's repaired one, and the miter takes the core count from the .sby
DERIVATIVE_SLOT_DIR := $(DERIVATIVE)/proofs/slot_mutant
DERIVATIVE_SLOT_COPIES := $(addprefix $(DERIVATIVE_SLOT_DIR)/,ptd_lane.v ptd_lane_mutant.v ptd_lane_control.v)

.PHONY: derivative-slot-proof
derivative-slot-proof: $(DERIVATIVE_SLOT_COPIES) tests/proofs/lane_slot_mutant_40core.sby tests/proofs/lane_slot_miter.sv
	$(call proof_pair,derivative-slot-proof,tests/proofs/lane_slot_mutant_40core.sby,$(DERIVATIVE_SLOT_DIR))

$(eval $(call slot_copies,$(DERIVATIVE_SLOT_DIR),$(DERIVATIVE_SRC),$(DERIVATIVE_SRC)/rtl_applied))
