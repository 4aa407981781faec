#!/usr/bin/env bash
# Proof that mutant 11 of the third draw on release 1.2 (the first stage of
# link 1's pointer synchronizer without reset) changes no output of an
# elastic buffer. Usage: run.sh [TASK]
set -uo pipefail
cd "$(dirname "$0")/../../.."

task="${1:-prove}"
work="build/proofs/pointer_sync_stage1"
limit="${PROOF_TIMEOUT:-300}"

# A verdict left by an earlier run must not count
rm -rf "${work:?}/$task" "$work/$task.log"

for tool in sby yosys yosys-abc yosys-smtbmc z3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "POINTER_SYNC_STAGE1 FAIL ($task): missing tool $tool"
        exit 1
    fi
done

# Release 1.2's buffer is a patched copy that make eco3-src writes
if [ "${task%_frozen}" = "$task" ] && [ ! -e build/tpg_eco3/src/patched ]; then
    echo "POINTER_SYNC_STAGE1 FAIL ($task): no build/tpg_eco3/src, run make eco3-src first"
    exit 1
fi
mkdir -p "$work"

start=$SECONDS
timeout "$limit" sby -f -d "$work/$task" tests/proofs/pointer_sync_stage1/pointer_sync_stage1.sby "$task" \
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
    echo "POINTER_SYNC_STAGE1 FAIL ($task): time-out after $limit s"
    exit 1
fi
if [ "$rc" -eq 0 ] && [ "$status" = PASS ] && grep -q "DONE (PASS, rc=0)" "$work/$task.log"; then
    echo "POINTER_SYNC_STAGE1 PASS ($task) in $seconds s"
    exit 0
fi
echo "POINTER_SYNC_STAGE1 FAIL ($task): status ${status:-none}, sby exit code $rc, in $seconds s"
exit 1
