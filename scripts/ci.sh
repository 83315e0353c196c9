#!/usr/bin/env bash
# Landing checks, one line each, and the closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

report() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
        tail -15 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# Sign-off of the sources (lock, design, bench, coverage, mutants) runs beside the flow
started=$SECONDS
signoff run signoff/nisqually_ptd.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff_function -j 6 > build/ci/signoff_function.log 2>&1 &
function_job=$!

# The same for the 1 GHz grade, on its patched sources with the bench at 1.0 ns
make grade-source LAYOUT_SET=1ghz > build/ci/grade_source.log 2>&1
signoff run signoff/nisqually_ptd_1ghz.toml --only lock,design,bench,coverage,mutants \
    --out build/1ghz/signoff_function -j 4 > build/ci/signoff_function_1ghz.log 2>&1 &
grade_function_job=$!

# The same for release 2.3, release 2.1 repaired with its return window mended, on its patched sources
make low-power-source LAYOUT_SET=1ghz_lp > build/ci/low_power_source.log 2>&1
signoff run signoff/nisqually_ptd_1ghz_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/1ghz_lp/signoff_function -j 4 > build/ci/signoff_function_1ghz_lp.log 2>&1 &
low_power_function_job=$!

# The same for release 3.2, the 40-core derivative repaired, with its bench at 40 cores
make derivative-source LAYOUT_SET=40core > build/ci/derivative_source.log 2>&1
signoff run signoff/nisqually_ptd_40core.toml --only lock,design,bench,coverage,mutants \
    --out build/40core/signoff_function -j 4 > build/ci/signoff_function_40core.log 2>&1 &
derivative_function_job=$!

# The flow through placement with its own checks, then constraints and taps of the placed design
flow_started=$SECONDS
make ci-flow > build/ci/flow.log 2>&1
report flow $? $((SECONDS - flow_started))

# The grade's flow through placement with its own checks and the early sign-off
grade_flow_started=$SECONDS
make ci-flow LAYOUT_SET=1ghz > build/ci/flow_1ghz.log 2>&1 &
grade_flow_job=$!

# The placed netlist against the RTL, beside the clock trees, routing and GDS
equivalence_started=$SECONDS
make equivalence > build/ci/equivalence.log 2>&1 &
equivalence_job=$!

# Release 1.2's patched bench: the new directed test on the patched RTL, and
# its expected failure on the release 1.1 RTL; the grade's reset seed at 1 GHz,
# and its expected failure on the release 1.2 RTL
eco_bench_started=$SECONDS
{ make eco-bench eco-bench-release-1-1 && make LAYOUT_SET=1ghz grade-bench-reset grade-bench-release-1-2; } \
    > build/ci/eco_bench.log 2>&1 &
eco_bench_job=$!

# Release 2.1's gated macro wrappers against release 2.0's, with their failing controls
wrapper_started=$SECONDS
make LAYOUT_SET=1ghz_lp wrapper-proofs > build/ci/wrapper_proofs.log 2>&1 &
wrapper_job=$!

# Lane 0's packer slot mutant proved equal on release 2.0's lane and on release
# 3.2's at 20 cores per lane, each with its failing control
slot_proof_started=$SECONDS
{ make slot-mutant-proof && make derivative-slot-proof; } > build/ci/slot_proofs.log 2>&1 &
slot_proof_job=$!

# The repair's four bench tests, each alone, on release 2.1's and 3.0's RTL from
# before the repair, and pop_pairs on release 2.2's and 3.1's, where each must
# fail with its own line
repair_bench_started=$SECONDS
{ make LAYOUT_SET=1ghz_lp repair-bench-release-2-1 && make LAYOUT_SET=40core repair-bench-release-3-0 &&
    make LAYOUT_SET=1ghz_lp window-bench-release && make LAYOUT_SET=40core window-bench-release; } \
    > build/ci/repair_bench.log 2>&1 &
repair_bench_job=$!

# Clock trees, routing, GDS and the project's own checks of the routed layout:
# floorplan, scan and cell targets, spare cells, insertion and skew, the chain trace and the
# netlist simulations, the views for the chip top and their timing against the
# block, with their failing cases
final_started=$SECONDS
make eco gds check-final check-spares check-spares-test netlist-sims-test handoff check-views-test compare-views compare-views-test > build/ci/final.log 2>&1 &&
    make clock-report CLOCK_DEF=build/flow_cts/6_1_eco.def CLOCK_SPEF=build/flow_cts/6_1_eco.spef \
        >> build/ci/final.log 2>&1
report final $? $((SECONDS - final_started))

# The release 1.2 ECO on that layout, with its spare check and the check's failing cases
eco_started=$SECONDS
make eco-gds > build/ci/eco.log 2>&1 && make check-spares LAYOUT_SET=eco1 >> build/ci/eco.log 2>&1 &&
    make check-spares-eco-test >> build/ci/eco.log 2>&1 && make grade-pins-check >> build/ci/eco.log 2>&1
report eco $? $((SECONDS - eco_started))

wait "$grade_flow_job"
report flow_1ghz $? $((SECONDS - grade_flow_started))

wait "$eco_bench_job"
report eco_bench $? $((SECONDS - eco_bench_started))

wait "$equivalence_job"
report equivalence $? $((SECONDS - equivalence_started))

wait "$function_job"
report signoff_function $? $((SECONDS - started))

wait "$grade_function_job"
report signoff_function_1ghz $? $((SECONDS - started))

wait "$wrapper_job"
report wrapper_proofs $? $((SECONDS - wrapper_started))

wait "$slot_proof_job"
report slot_proofs $? $((SECONDS - slot_proof_started))

wait "$repair_bench_job"
report repair_bench $? $((SECONDS - repair_bench_started))

wait "$low_power_function_job"
report signoff_function_1ghz_lp $? $((SECONDS - started))

wait "$derivative_function_job"
report signoff_function_40core $? $((SECONDS - started))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
