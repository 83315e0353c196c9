#!/usr/bin/env bash
# Landing checks, one line each, and the closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -15 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# Sign-off of the sources: lock, design, bench and mutants
step signoff_function signoff run signoff/nisqually_ptd.toml --only lock,design,bench,mutants \
    --out build/signoff_function -j 8

# The flow through placement with its own checks, then constraints and taps of the placed design
step flow make ci-flow

# The placed netlist against the RTL
step equivalence make equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
