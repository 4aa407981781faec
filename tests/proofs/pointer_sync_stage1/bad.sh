#!/usr/bin/env bash
# The two bad inputs, on which the proof must fail with a counterexample to
# the comparison: the alignment wait leaving reset at 12, done at once, and
# at 6, done in the cycle that still reads the stale pointer, in both buffers.
exec "$(dirname "$0")/../expect_counterexample.sh" pointer_sync_stage1 proof_top.a_outputs_equal \
    wait_done_at_reset wait_six
