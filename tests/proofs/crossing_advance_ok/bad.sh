#!/usr/bin/env bash
# The two bad inputs, on which the proof must fail with a counterexample to the
# shadow's assertion: the shadow compared without its inversion, and the
# buffer's crossing pulse taken from a free input instead of slice control.
exec "$(dirname "$0")/../expect_counterexample.sh" crossing_advance_ok ".*shadow.a_same_as_design" \
    not_inverted free_pulse
