#!/bin/bash
# usage: check_run.sh [--expect TEXT] LOG SECONDS COMMAND...
set -o pipefail

expect=""
if [ "$1" = "--expect" ]; then
    expect=$2
    shift 2
fi
log=${1:?log file}
limit=${2:?time limit in seconds}
shift 2
mkdir -p "$(dirname "$log")"

# Messages of this script go into the log as well, where --expect looks
verdict() {
    echo "$1" >> "$log"
    [ -n "$expect" ] || echo "$1"
}

timeout "$limit" "$@" > "$log" 2>&1
status=$?
grep -E '^(chain [0-9] phase|clock |output |(cells|slvt|hold buffers|utilization):|CHECK FAIL|ERROR|[0-9]+ passed)' "$log" \
    | cut -c1-220
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)

# A check passes on status 0 with a closing line that counts no failure
failed=1
if [ $status -eq 124 ]; then
    verdict "CHECK FAIL: time-out after $limit s ($log)"
elif [ $status -ne 0 ]; then
    verdict "CHECK FAIL: exit status $status ($log)"
    if [ -z "$expect" ] && ! grep -q '^CHECK FAIL' "$log"; then
        tail -5 "$log"
    fi
elif [ -z "$closing" ] && ! grep -q '^clock ' "$log"; then
    verdict "CHECK FAIL: no result line in $log"
elif [ -n "$closing" ] && ! echo "$closing" | grep -q ' 0 failed'; then
    verdict "CHECK FAIL: $closing ($log)"
else
    failed=0
fi

# A bad input must fail, and say why in the expected words
if [ -n "$expect" ]; then
    if [ $failed -eq 1 ] && grep -qF -- "$expect" "$log"; then
        echo "EXPECTED FAIL: $(grep -F -m1 -- "$expect" "$log" | cut -c1-160)"
        exit 0
    fi
    echo "CHECK FAIL: a failure saying '$expect' was expected ($log)"
    exit 1
fi
exit $failed
