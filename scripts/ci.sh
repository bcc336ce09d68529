#!/usr/bin/env bash
# Checks run on every landing: sign-off's function group, the flow through placement,
# early sign-off on the placed database and the floorplan check
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        echo "   FAILED, last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/   /'
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|passed, [0-9]+ failed' "build/ci/$name.log" | sed 's/^/   /' | head -n 40
}

# Sign-off's lock, design, bench, coverage and mutants checks need only the sources
step function signoff run signoff/drfm.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 8

# Release 1.2's patched copy: its design description and bench
step eco_function sh -c 'make eco-source && signoff run signoff/drfm_eco.toml --only design,bench --out build/ci/eco_function -j 8'

# Synthesis through detailed placement, with the flow's own constraint and supply checks
step flow make ci-place place

# Constraints and taps of the placed design, in every mode and corner
step early signoff run signoff/drfm.toml --early build/flow/08_detail_place.odb --out build/ci/early -j 8

# Floorplan and scan targets
step floorplan openroad -exit -no_init scripts/check_floorplan.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
