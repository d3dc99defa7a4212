#!/usr/bin/env bash
# runs every check of a landing; each step's log is kept in build/ci
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

placed_def=build/flow/results/ihp-sg13g2/frangipani_drx/base/3_place.def

step function signoff run signoff/frangipani_drx.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 8
step units make unit-sync unit-resamp unit-fft unit-chain unit-seq unit-fabric
step flow make synth floorplan place finish
step routed make check-flow check-flow-negative
step equiv make equiv
step early signoff run signoff/frangipani_drx.toml --early "$placed_def" --out build/ci/early -j 8
step floorplan make check-floorplan check-floorplan-negative
step own-checks make check-scan check-reset check-clocks check-topmetal2

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
