#!/usr/bin/env bash
# The two bad inputs, on which the proof must fail with a counterexample to
# the comparison: the reset leaving the packet open, and the start nibble
# keeping the count instead of loading 1, each in both decoders.
exec "$(dirname "$0")/../expect_counterexample.sh" nibble_count proof_top.a_outputs_equal \
    open_at_reset start_keeps_count
