#!/usr/bin/env bash
# The two bad inputs, on which the proof must fail with a counterexample to
# the comparison: the alignment wait leaving reset at 12, done at once, and
# at 6, done in the cycle that still reads the stale pointer, in both buffers.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work="build/proofs/pointer_sync_stage1"
missed=0

for task in wait_done_at_reset wait_six; do
    if tests/proofs/pointer_sync_stage1/run.sh "$task"; then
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
