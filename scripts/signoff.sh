#!/usr/bin/env bash
# The project's own checks on a final layout, then the sign-off command.
# Every check runs whatever the others give; the exit status is 1 if any failed.
# LAYOUT_SET names the layout (base for release 1.1, eco1 for release 1.2), and
# CHECKS_OUT, FINAL_DEF and FINAL_SPEF come from the Makefile for that layout.
set -uo pipefail
cd "$(dirname "$0")/.."
config=$1
shift
logs=$CHECKS_OUT/signoff_own
mkdir -p "$logs"
failed=0
echo "== $config, own checks of $FINAL_DEF"

# Own checks, each a make target on the routed layout
for check in "$@"; do
    make --no-print-directory "$check" LAYOUT_SET="$LAYOUT_SET" CLOCK_DEF="$FINAL_DEF" \
        CLOCK_SPEF="$FINAL_SPEF" > "$logs/$check.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "PASS  $check"
    else
        failed=1
        echo "FAIL  $check, last lines of $logs/$check.log:"
        tail -8 "$logs/$check.log" | sed 's/^/    /'
    fi
done

# The sign-off command; its verdict is its last line
signoff run "$config" -j 8 ${SIGNOFF_ARGS:-} > "$logs/signoff.log" 2>&1
status=$?
tail -1 "$logs/signoff.log"
[ "$status" -eq 0 ] || failed=1
exit "$failed"
