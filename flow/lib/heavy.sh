#!/usr/bin/env bash
# Runs a command once one of N slots is free, so that large jobs started by a parallel make
# (GDS fill, sign-off runs, antenna decks) never run more than N at a time. The slots are lock
# files, released when the command ends, however it ends.
# usage: heavy.sh FOLDER SLOTS COMMAND...
set -u
folder=$1
slots=$2
shift 2
mkdir -p "$folder"
busy=75
while true; do
    for slot in $(seq 1 "$slots"); do
        status=0
        flock -n -E $busy "$folder/slot$slot" "$@" || status=$?
        if [ "$status" -ne "$busy" ]; then
            exit "$status"
        fi
    done
    sleep 20
done
