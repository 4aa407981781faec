#!/usr/bin/env bash
# Proof that the read register of an elastic buffer never passes on an entry
# written less than two core edges before, with the link clock free against
# the core clock. Without a task it proves releases 1.4 and 1.3, reaches a
# used load at the age limit on release 1.4 and expects the counterexample
# on release 1.2.
# Usage: run.sh [TASK]
cd "$(dirname "$0")/../../.."

# The releases are patched copies that make eco3-src to eco5-src write
for release in tpg_eco3 tpg_eco4 tpg_eco5; do
    if [ ! -e build/$release/src/patched ]; then
        echo "BUFFER_READ_AGE FAIL: no build/$release/src, run make eco3-src eco4-src eco5-src first"
        exit 1
    fi
done

if [ $# -gt 0 ]; then
    exec tests/proofs/prove.sh buffer_read_age "$1"
fi

tests/proofs/prove.sh buffer_read_age prove
passed=$?

tests/proofs/prove.sh buffer_read_age prove_1_3
passed_1_3=$?

# The cover shows that a used case is reachable, so the pass is not empty
tests/proofs/prove.sh buffer_read_age reach
reached=$?

tests/proofs/expect_counterexample.sh buffer_read_age proof_top.a_entry_old release_1_2
caught=$?

[ "$passed" -eq 0 ] && [ "$passed_1_3" -eq 0 ] && [ "$reached" -eq 0 ] && [ "$caught" -eq 0 ]
