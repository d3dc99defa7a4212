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

# the early check reads the layout after the clock tree, because the spare
# flops join the tree's leaves only once it is built
tree_def=build/flow/results/ihp-sg13g2/frangipani_drx/base/4_cts.def

step units make unit-sync unit-resamp unit-fft unit-chain unit-seq unit-fabric model-echoes
step bench-faults make bench-faults
step signoff make signoff
step equiv make equiv
step early signoff run signoff/frangipani_drx.toml --early "$tree_def" --out build/ci/early -j 8

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
