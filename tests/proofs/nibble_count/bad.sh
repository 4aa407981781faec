#!/usr/bin/env bash
# The two bad inputs, on which the proof must fail with a counterexample to
# the comparison: the reset leaving the packet open, and the start nibble
# keeping the count instead of loading 1, each in both decoders.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work="build/proofs/nibble_count"
missed=0

for task in open_at_reset start_keeps_count; do
    if tests/proofs/nibble_count/run.sh "$task"; then
        echo "BAD INPUT NOT CAUGHT ($task): the proof passed"
        missed=1
        continue
    fi

    # An error or a time-out is not a counterexample
    status=""
    if [ -s "$work/$task/status" ]; then
        read -r status _ < "$work/$task/status"
    fi
    if [ "$status" = FAIL ] && grep -q "failed assertion proof_top.a_outputs_equal" "$work/$task.log"; then
        echo "BAD INPUT CAUGHT ($task)"
    else
        echo "BAD INPUT NOT CAUGHT ($task): status ${status:-none}, no counterexample to the comparison"
        missed=1
    fi
done

[ "$missed" -eq 0 ]
