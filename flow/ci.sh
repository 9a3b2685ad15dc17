#!/usr/bin/env bash
# Landing checks: front-end sign-off at both levels, and the partition flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        echo "ci: $1 PASS"
        passed=$((passed + 1))
    else
        echo "ci: $1 FAIL (log build/ci/$1.log)"
        tail -25 "build/ci/$1.log"
        failed=$((failed + 1))
    fi
}

# Function checks in the background
signoff run signoff/sau_head.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_head > build/ci/function_head.log 2>&1 &
head_pid=$!
signoff run signoff/sau_top.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_top > build/ci/function_top.log 2>&1 &
top_pid=$!

# Partition flow through placement
make place-head > build/ci/place_head.log 2>&1
record place_head $?

make check-head > build/ci/check_head.log 2>&1
record check_head $?

make test-check-head > build/ci/test_check_head.log 2>&1
record test_check_head $?

signoff run signoff/sau_head.toml --early build/sau_head/3_place.odb \
    --out build/signoff/ci_early_head > build/ci/early_head.log 2>&1
record early_head $?

make test-route-markers > build/ci/test_route_markers.log 2>&1
record test_route_markers $?

make reset-xcheck > build/ci/reset_xcheck.log 2>&1
record reset_xcheck $?

make scan-shift > build/ci/scan_shift.log 2>&1
record scan_shift $?

# Top netlist against its constraints
make synth-top > build/ci/synth_top.log 2>&1
record synth_top $?

signoff run signoff/sau_top.toml --early build/sau_top/1_synth.v \
    --out build/signoff/ci_early_top > build/ci/early_top.log 2>&1
record early_top $?

wait $head_pid
record function_head $?
wait $top_pid
record function_top $?

grep -h "^figures\|^SIGNOFF" build/ci/*.log
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
