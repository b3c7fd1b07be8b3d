#!/usr/bin/env bash
# The router watch of flow/pnr.sh on three router logs of tests/cases/pnr_watch:
# it must stop the congested run, let the converging run finish and fail on a
# progress line it cannot parse.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/pnr_watch
failed=0
expect() {
    local log=$1 want=$2 status
    [ -f "$cases/$log" ] || { echo "pnr_watch_test: FAIL $cases/$log missing"; failed=1; return; }
    python3 flow/pnr_watch.py replay "$cases/$log"
    status=$?
    if [ "$status" -ne "$want" ]; then
        echo "pnr_watch_test: FAIL $log: replay exited with $status, expected $want"
        failed=1
    fi
}
expect congested.log 0
expect converging.log 1
expect unparsed.log 2
[ "$failed" -eq 0 ] && echo "pnr_watch_test: PASS"
exit "$failed"
