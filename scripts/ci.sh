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

# units and bench on the current RTL, the locked files, then release 2.0
# from RTL to GDS with the sign-off command and the project's own checks
step units make unit-sync unit-resamp unit-fft unit-chain unit-seq unit-fabric model-echoes model-heldout
step lock signoff run signoff/frangipani_drx.toml --only lock,design --out build/ci/lock

# the seeded faults take four threads for about 35 minutes and run beside
# the layout, whose flow and sign-off take eight
( failed=0; step bench-faults make bench-faults > build/ci/bench-faults.step 2>&1; echo "$failed" > build/ci/bench-faults.failed ) &
faults=$!
step signoff make signoff
# the proof ends in minutes on four threads; on eight it ran out of its
# 2,400-second budget twice in release 1.2's tree
step equiv env EQUIV_THREADS=4 make equiv
step early make early

wait $faults
cat build/ci/bench-faults.step
if [ "$(cat build/ci/bench-faults.failed 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures="$failures bench-faults"
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
