#!/usr/bin/env bash
# Runs every CI step in turn, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/test
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# MODEL AND GENERATED FILES
step model-tests python3 -m pytest -q model
step vectors-current python3 model/make_cases.py --check
step vectors8-current python3 model/make_cases.py --lanes 8 --check
step microcode-current python3 microcode/assemble.py --check
step padmap-current make check-padmap

# FUNCTION
step corr-function signoff run signoff/corr.toml --only lock,design,bench,mutants,coverage
step gayal-function signoff run signoff/gayal.toml --only lock,design,bench,mutants,coverage
step gayal-extra-runs make -j 4 bench-extra

# RELEASE 1.1
# eco1-unit also writes the patched copy of the sources that the ECO's sign-off bench reads.
step eco1-unit make -j 2 eco1-unit
step gayal-eco1-function signoff run signoff/gayal_eco1.toml --only lock,design,bench,mutants,coverage -j 4

# EIGHT-LANE DERIVATIVE
# lanes8-unit also writes the eight-lane copy of the sources that the derivative's benches read.
step lanes8-unit make -j 2 lanes8-unit
step corr8-function signoff run signoff/corr8.toml --only lock,design,bench,mutants,coverage -j 4
step gayal8-function signoff run signoff/gayal8.toml --only lock,design,bench,mutants,coverage -j 4
step lanes8-extra-runs make -j 4 lanes8-bench-extra

# MAIN PARTITION THROUGH GLOBAL PLACEMENT, CHECKS AND EQUIVALENCE
step corr-placed make ci-corr
step own-checks make checks-ci

# EARLY SIGN-OFF OF BOTH LEVELS
step corr-early make corr-early
step gayal-early make gayal-early
step gayal-eco1-early make eco1-early

# EIGHT-LANE FLOORPLAN AND EARLY SIGN-OFF
# corr8 is routed for the views that the top reads; the top is checked at global placement.
step lanes8-floorplan make check-floorplan-lanes8
step corr8-early make corr8-early
step gayal8-early make gayal8-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
