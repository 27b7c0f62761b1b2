#!/bin/sh
# =============================================================================
# expect_fail.sh  Runs a check that must fail on its bad input
# =============================================================================

# Arguments: exit status, a pattern the output must hold, the command. A
# check that stops for another reason, such as a missing tool, exits with
# another status or prints other text, so it is not taken for the failure.
set -u
status=$1
pattern=$2
shift 2

log=$(mktemp)
"$@" >"$log" 2>&1
actual=$?
cat "$log"

if [ "$actual" -ne "$status" ]; then
    echo "EXPECTED FAILURE NOT SEEN: exit status $actual, expected $status"
    rm -f "$log"
    exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
    echo "EXPECTED FAILURE NOT SEEN: no line matches '$pattern'"
    rm -f "$log"
    exit 1
fi
rm -f "$log"
echo "EXPECTED FAILURE SEEN: $pattern"
