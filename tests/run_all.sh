#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
#
# A short serial prelude writes the generated files and the patched source copies that later
# steps read. Four tracks then run side by side, each step of a track in turn: the three top-level
# function checks (mutants dominate them) take four cores each, and the layout steps keep the
# flow's own thread count, so their layouts are the ones that `make signoff` builds. No two tracks
# write the same build folder: the function checks write only under build/signoff/NAME, and every
# step that runs the flow is in the layout track. Lines are printed track by track once all end.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/test
rm -rf "$LOGS"
mkdir -p "$LOGS"
START=$SECONDS

# step NAME COMMAND...: runs one step, writes its log, and adds a PASS or FAIL line to the
# result file of the track that runs it ($RESULT).
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - started)) s)" >> "$RESULT"
    else
        {
            echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
            tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
        } >> "$RESULT"
    fi
}

# MODEL, GENERATED FILES AND SOURCE COPIES (serial)
prelude() {
    step model-tests python3 -m pytest -q model
    step vectors-current python3 model/make_cases.py --check
    step vectors8-current python3 model/make_cases.py --lanes 8 --check
    step microcode-current python3 microcode/assemble.py --check
    step padmap-current make check-padmap
    # eco1-unit and lanes8-unit also write the patched copies of the sources that the ECO's and
    # the derivative's benches read.
    step eco1-unit make -j 2 eco1-unit
    step lanes8-unit make -j 2 lanes8-unit
}

# FUNCTION OF RELEASE 1.0
track_release10() {
    step gayal-function signoff run signoff/gayal.toml --only lock,design,bench,mutants,coverage -j 4
    step gayal-extra-runs make -j 4 bench-extra
}

# FUNCTION OF THE SIX-LANE CHIP
track_release11() {
    step gayal-eco1-function signoff run signoff/gayal_eco1.toml --only lock,design,bench,mutants,coverage -j 4
}

# FUNCTION OF THE EIGHT-LANE CHIP
track_lanes8() {
    step gayal8-function signoff run signoff/gayal8.toml --only lock,design,bench,mutants,coverage -j 4
    step lanes8-extra-runs make -j 4 lanes8-bench-extra
}

# LAYOUT: corr through global placement with its checks and equivalence, the own checks, early
# sign-off of every level; corr_eco1 and corr8 are routed for the views that their tops read, and
# the eight-lane top is checked at global placement. The layout steps end well before the
# top-level function checks, so the mends' new runs on the unmended sources and the three
# correlator function checks follow them here.
track_layout() {
    step corr-placed make ci-corr
    step own-checks make checks-ci
    step corr-early make corr-early
    step gayal-early make gayal-early
    step corr-eco1-early make corr_eco1-early
    step gayal-eco1-early make eco1-early
    step lanes8-floorplan make check-floorplan-lanes8
    step lanes8-padmap make check-padmap8 PADMAP8_DEF=$BUILD/gayal8/gplace/gayal.def
    step corr8-early make corr8-early
    step gayal8-early make gayal8-early
    step corr-function signoff run signoff/corr.toml --only lock,design,bench,mutants,coverage -j 4
    step mend-before-fails make -j 4 mend-before-fails
    step corr-eco1-function signoff run signoff/corr_eco1.toml --only lock,design,bench,mutants,coverage -j 4
    step corr8-function signoff run signoff/corr8.toml --only lock,design,bench,mutants,coverage -j 4
}

RESULT=$LOGS/prelude.result
: > "$RESULT"
prelude
cat "$RESULT"

tracks=(release10 release11 lanes8 layout)
pids=()
for track in "${tracks[@]}"; do
    RESULT=$LOGS/$track.result
    : > "$RESULT"
    ( "track_$track" ) &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

for track in "${tracks[@]}"; do
    echo "-- track $track"
    cat "$LOGS/$track.result"
done

# Every step writes exactly one PASS or FAIL line; a track that ended early shows as missing lines.
expected=$(grep -c '^    step ' "$0")
passed=$(cat "$LOGS"/*.result | grep -c '^PASS  ')
failed=$(cat "$LOGS"/*.result | grep -c '^FAIL  ')
names=$(cat "$LOGS"/*.result | sed -n 's/^FAIL  \([^ ]*\).*/\1/p' | tr '\n' ' ')
echo "failed steps: ${names:-none}"
echo "$passed passed, $failed failed, $((expected - passed - failed)) missing, $((SECONDS - START)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
