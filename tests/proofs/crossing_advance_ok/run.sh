#!/usr/bin/env bash
# Proof that mutant 91 (crossing_advance_ok inverted in an elastic buffer)
# changes nothing that the word 0 check reads. Usage: run.sh [TASK]
exec "$(dirname "$0")/../prove.sh" crossing_advance_ok "${1:-prove}"
