#!/usr/bin/env bash
# The bad inputs, on which the proof must fail with a counterexample to one
# of its checks. In test_mode, release 1.3 in test mode, the core copy of the
# link reset bypasses its synchronizer and clears the read register and the
# lock as the pin falls, as release 1.2 does in functional mode. In the two
# entries_at_clear tasks the write side of the buffer is cleared by the core
# copy, so the read register loads a live word just before its own clear
# lands. The second of them has only the commit checks. In entries_cleared,
# release 1.4's entries get back the write side's clear of release 1.3, with
# the late-settling loads and the checks on the words. In no_load_stop,
# release 1.4's load stop is tied low at the core copy's clear.
exec "$(dirname "$0")/../expect_counterexample.sh" link0_reset_commit "proof_top.a_[a-z_]*" \
    test_mode entries_at_clear entries_at_clear_commit entries_cleared no_load_stop
