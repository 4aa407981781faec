#!/usr/bin/env bash
# The bad input, on which the proof must fail with a counterexample to the
# age check: release 1.4's buffer with a link clock allowed to run faster
# than the core clock, which laps the read pointer inside the gate's margin.
exec "$(dirname "$0")/../expect_counterexample.sh" buffer_read_age proof_top.a_entry_old \
    fast_link
