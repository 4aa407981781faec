#!/usr/bin/env bash
# Proof that a link 0 reset, at the fall of its pin and at the clear of its
# core copy, leaves a packet committed whole or not at all. Without a task it
# proves release 1.3 on two table rows, reaches both cases and expects
# counterexamples on release 1.2. Usage: run.sh [TASK]
cd "$(dirname "$0")/../../.."

# Both releases are patched copies that make eco3-src and eco4-src write
for release in tpg_eco3 tpg_eco4; do
    if [ ! -e build/$release/src/patched ]; then
        echo "LINK0_RESET_COMMIT FAIL: no build/$release/src, run make eco3-src eco4-src first"
        exit 1
    fi
done

if [ $# -gt 0 ]; then
    exec tests/proofs/prove.sh link0_reset_commit "$1" python3
fi

tests/proofs/prove.sh link0_reset_commit prove python3
passed=$?

tests/proofs/prove.sh link0_reset_commit prove_threshold python3
passed_threshold=$?

# The cover shows that a used case is reachable, so the pass is not empty
tests/proofs/prove.sh link0_reset_commit reach python3
reached=$?

# The core copy's clear, anywhere in the cycle after its edge. These two
# take 160 to 270 s each on a loaded machine, so they get 900 s instead of
# the usual 300 s.
core_limit="${PROOF_TIMEOUT:-900}"

PROOF_TIMEOUT="$core_limit" tests/proofs/prove.sh link0_reset_commit core_clear python3
passed_core=$?

PROOF_TIMEOUT="$core_limit" tests/proofs/prove.sh link0_reset_commit core_clear_threshold python3
passed_core_threshold=$?

tests/proofs/prove.sh link0_reset_commit reach_core_clear python3
reached_core=$?

tests/proofs/expect_counterexample.sh link0_reset_commit "proof_top.a_[a-z_]*" release_1_2 check_nibble
caught=$?

[ "$passed" -eq 0 ] && [ "$passed_threshold" -eq 0 ] && [ "$reached" -eq 0 ] \
    && [ "$passed_core" -eq 0 ] && [ "$passed_core_threshold" -eq 0 ] && [ "$reached_core" -eq 0 ] \
    && [ "$caught" -eq 0 ]
