#!/usr/bin/env bash
# ==============================================================================
#  ci.sh                             Checks run on every landing
# ==============================================================================
# Each step passes or fails on its exit status. A failing step whose key is
# listed in signoff/pending is reported as open with that row's reason, and
# every other failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0

listed() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
    local key=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$key.log" 2>&1; then
        echo "PASS  $key  ($((SECONDS - started)) s)"
        passed=$((passed + 1))
    elif listed "$key"; then
        echo "OPEN  $key  ($((SECONDS - started)) s)  pending: $(grep "^$key[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
        open=$((open + 1))
    else
        echo "FAIL  $key  ($((SECONDS - started)) s)  see $log_dir/$key.log"
        tail -20 "$log_dir/$key.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}


# Specification and function
step model_test        python3 tests/test_model.py
step function          signoff run signoff/galangal_icp.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step eco1_source       make eco1-source
step eco1_function     signoff run signoff/galangal_icp_eco1.toml --only lock,design,bench,coverage,mutants --out build/ci/eco1_function
step handshake_check_bad make handshake-bad
step frozen_units      make frozen-units
step frozen_compare    make frozen-compare
step frozen_compare_bad make frozen-compare-bad

# Both layouts' design files at 140 MHz, and their benches
step grade_designs     make grade-designs
step function_140      signoff run signoff/galangal_icp_140.toml --only lock,design,bench --out build/ci/function_140
step function_140_base signoff run signoff/galangal_icp_140.toml -D layout=base --only lock,design,bench --out build/ci/function_140_base

# Flow at full size, as far as the level has been routed
step synthesis         make synth
step floorplan         make floorplan
step placement         make place
step early             signoff run signoff/galangal_icp.toml --early build/galangal_icp/place.def --out build/ci/early
step early_140         signoff run signoff/galangal_icp_140.toml -D layout=base --early build/galangal_icp/place.def --out build/ci/early_140
step floorplan_check   make check-floorplan
step regions_check_bad make check-regions-bad
step route             make route
step route_check       python3 tests/route/route_check.py build/galangal_icp/route_summary.rpt

# Clock spread and SRAM clock advance after the tree and after routing; the
# check must reject a tree without the advance.
step clock_check       make check-clock
step clock_check_bad   make check-clock-bad

# The layout target check must reject a copy of the routed layout with a
# weak clock tree, a weak driver on a long net and extra hold cells.
step targets_check_bad make check-targets-bad TARGETS_BAD_SOURCE=build/galangal_icp/route.odb

# The route check must reject a summary with violations, open nets and
# negative slack.
step route_check_bad   bash -c 'out=$(python3 tests/route/route_check.py tests/route/bad_summary.rpt --pending /dev/null); status=$?; echo "$out"; [ $status -eq 1 ] && [ "$(grep -c "^FAIL" <<< "$out")" -eq 4 ]'

# Checks on the routed netlist, the last of this flow
step equivalence       make equivalence EQUIVALENCE_STAGE=route

# The project's own checks on what this flow builds, each run whatever fails
# before it. The runner must then name exactly the two checks that are given
# a broken input.
step checks            make checks-ci
step checks_bad        make checks-bad
step sums_check_bad    make check-sums-bad
step spares_check_bad  make check-spares-bad SPARES_BAD_SOURCE=build/galangal_icp/route.odb

echo "open: $open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
