#!/usr/bin/env bash
# Proof that mutant 8 of the third draw on release 1.2 (nibble_count without
# reset in the configuration decoder) changes no output of the decoder.
# Usage: run.sh [TASK]
set -uo pipefail
cd "$(dirname "$0")/../../.."

task="${1:-prove}"
work="build/proofs/nibble_count"
limit="${PROOF_TIMEOUT:-300}"

# A verdict left by an earlier run must not count
rm -rf "${work:?}/$task" "$work/$task.log"

for tool in sby yosys yosys-abc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "NIBBLE_COUNT FAIL ($task): missing tool $tool"
        exit 1
    fi
done

# Releases 1.1 and 1.2 have patched copies that make eco2-src and eco3-src write
if [ "$task" = prove_eco2 ] && [ ! -e build/tpg_eco2/src/patched ]; then
    echo "NIBBLE_COUNT FAIL ($task): no build/tpg_eco2/src, run make eco2-src first"
    exit 1
fi
if [ "$task" != prove_frozen ] && [ "$task" != prove_eco2 ] && [ ! -e build/tpg_eco3/src/patched ]; then
    echo "NIBBLE_COUNT FAIL ($task): no build/tpg_eco3/src, run make eco3-src first"
    exit 1
fi
mkdir -p "$work"

start=$SECONDS
timeout "$limit" sby -f -d "$work/$task" tests/proofs/nibble_count/nibble_count.sby "$task" \
    > "$work/$task.log" 2>&1
rc=$?
seconds=$((SECONDS - start))

grep -E "ERROR|returned|failed assertion|DONE" "$work/$task.log" | grep -v "Treating undriven"

# sby writes its verdict first in the status file
status=""
if [ -s "$work/$task/status" ]; then
    read -r status _ < "$work/$task/status"
fi

if [ "$rc" -eq 124 ]; then
    echo "NIBBLE_COUNT FAIL ($task): time-out after $limit s"
    exit 1
fi
if [ "$rc" -eq 0 ] && [ "$status" = PASS ] && grep -q "DONE (PASS, rc=0)" "$work/$task.log"; then
    echo "NIBBLE_COUNT PASS ($task) in $seconds s"
    exit 0
fi
echo "NIBBLE_COUNT FAIL ($task): status ${status:-none}, sby exit code $rc, in $seconds s"
exit 1
