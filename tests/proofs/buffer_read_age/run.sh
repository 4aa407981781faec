#!/usr/bin/env bash
# Proof that the read register of an elastic buffer never passes on an entry
# written less than two core edges before, with the link clock free against
# the core clock. Without a task it proves release 1.3, reaches a used load
# at the age limit and expects the counterexample on release 1.2.
# Usage: run.sh [TASK]
cd "$(dirname "$0")/../../.."

# Both releases are patched copies that make eco3-src and eco4-src write
for release in tpg_eco3 tpg_eco4; do
    if [ ! -e build/$release/src/patched ]; then
        echo "BUFFER_READ_AGE FAIL: no build/$release/src, run make eco3-src eco4-src first"
        exit 1
    fi
done

if [ $# -gt 0 ]; then
    exec tests/proofs/prove.sh buffer_read_age "$1"
fi

tests/proofs/prove.sh buffer_read_age prove
passed=$?

# The cover shows that a used case is reachable, so the pass is not empty
tests/proofs/prove.sh buffer_read_age reach
reached=$?

tests/proofs/expect_counterexample.sh buffer_read_age proof_top.a_entry_old release_1_2
caught=$?

[ "$passed" -eq 0 ] && [ "$reached" -eq 0 ] && [ "$caught" -eq 0 ]
