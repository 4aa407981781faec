#!/usr/bin/env bash
# Passes only when every listed task of a proof ends in a counterexample to
# the named assertion. An error or a time-out is not a counterexample.
# Usage: expect_counterexample.sh NAME ASSERTION TASK ...
set -uo pipefail
cd "$(dirname "$0")/../.."

name="$1"
assertion="$2"
shift 2
work="build/proofs/$name"
missed=0

for task in "$@"; do
    if "tests/proofs/$name/run.sh" "$task"; then
        echo "BAD INPUT NOT CAUGHT ($task): the proof passed"
        missed=1
        continue
    fi

    status=""
    if [ -s "$work/$task/status" ]; then
        read -r status _ < "$work/$task/status"
    fi
    if [ "$status" = FAIL ] && grep -q "failed assertion $assertion" "$work/$task.log"; then
        echo "BAD INPUT CAUGHT ($task)"
    else
        echo "BAD INPUT NOT CAUGHT ($task): status ${status:-none}, no counterexample to $assertion"
        missed=1
    fi
done

[ "$missed" -eq 0 ]
