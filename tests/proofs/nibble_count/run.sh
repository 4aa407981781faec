#!/usr/bin/env bash
# Proof that mutant 8 of the third draw (nibble_count without reset in the
# configuration decoder) changes no output of the decoder. Usage: run.sh [TASK]
cd "$(dirname "$0")/../../.."
task="${1:-prove}"

# Releases 1.1 and 1.2 have patched copies that make eco2-src and eco3-src write
if [ "$task" = prove_eco2 ] && [ ! -e build/tpg_eco2/src/patched ]; then
    echo "NIBBLE_COUNT FAIL ($task): no build/tpg_eco2/src, run make eco2-src first"
    exit 1
fi
if [ "$task" != prove_frozen ] && [ "$task" != prove_eco2 ] && [ ! -e build/tpg_eco3/src/patched ]; then
    echo "NIBBLE_COUNT FAIL ($task): no build/tpg_eco3/src, run make eco3-src first"
    exit 1
fi

exec tests/proofs/prove.sh nibble_count "$task"
