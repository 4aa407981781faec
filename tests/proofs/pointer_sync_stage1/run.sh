#!/usr/bin/env bash
# Proof that mutant 11 of the third draw (the first stage of link 1's pointer
# synchronizer without reset) changes no output of an elastic buffer.
# Usage: run.sh [TASK]
cd "$(dirname "$0")/../../.."
task="${1:-prove}"

# Release 1.2's buffer is a patched copy that make eco3-src writes
if [ "${task%_frozen}" = "$task" ] && [ ! -e build/tpg_eco3/src/patched ]; then
    echo "POINTER_SYNC_STAGE1 FAIL ($task): no build/tpg_eco3/src, run make eco3-src first"
    exit 1
fi

# The write side lemma uses smtbmc with z3
exec tests/proofs/prove.sh pointer_sync_stage1 "$task" yosys-smtbmc z3
