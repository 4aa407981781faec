#!/usr/bin/env bash
# Proof that a link 0 reset, at the fall of its pin and at the clear of its
# core copy, leaves a packet committed whole or not at all, and only from
# words that read as written before the fall. Without a task it proves
# release 1.4 on two table rows and on the words, with late-settling loads
# at the fall, and on two rows at the core copy's clear, reaches the cases
# and expects counterexamples on releases 1.3 and 1.2. Usage: run.sh [TASK]
cd "$(dirname "$0")/../../.."

# The releases are patched copies that make eco3-src, eco4-src and eco5-src write
for release in tpg_eco3 tpg_eco4 tpg_eco5; do
    if [ ! -e build/$release/src/patched ]; then
        echo "LINK0_RESET_COMMIT FAIL: no build/$release/src, run make eco3-src eco4-src eco5-src first"
        exit 1
    fi
done

if [ $# -gt 0 ]; then
    exec tests/proofs/prove.sh link0_reset_commit "$1" python3
fi

# Each proof and reach task takes one to five minutes on a loaded machine,
# so they get 900 s instead of the usual 300 s.
export PROOF_TIMEOUT="${PROOF_TIMEOUT:-900}"

tests/proofs/prove.sh link0_reset_commit prove python3
passed=$?

tests/proofs/prove.sh link0_reset_commit prove_threshold python3
passed_threshold=$?

tests/proofs/prove.sh link0_reset_commit prove_words python3
passed_words=$?

# The covers show that the used cases are reachable, so the passes are not empty
tests/proofs/prove.sh link0_reset_commit reach python3
reached=$?

# The core copy's clear, anywhere in the cycle after its edge
tests/proofs/prove.sh link0_reset_commit core_clear python3
passed_core=$?

tests/proofs/prove.sh link0_reset_commit core_clear_threshold python3
passed_core_threshold=$?

tests/proofs/prove.sh link0_reset_commit reach_core_clear python3
reached_core=$?

tests/proofs/expect_counterexample.sh link0_reset_commit "proof_top.a_[a-z_]*" release_1_3 start_lost settle_late release_1_2 check_nibble
caught=$?

[ "$passed" -eq 0 ] && [ "$passed_threshold" -eq 0 ] && [ "$passed_words" -eq 0 ] && [ "$reached" -eq 0 ] \
    && [ "$passed_core" -eq 0 ] && [ "$passed_core_threshold" -eq 0 ] && [ "$reached_core" -eq 0 ] \
    && [ "$caught" -eq 0 ]
