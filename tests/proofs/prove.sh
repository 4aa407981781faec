#!/usr/bin/env bash
# Runs one task of a proof under tests/proofs and prints NAME PASS only when
# SBY reports PASS. Usage: prove.sh NAME TASK [EXTRA_TOOL ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

name="$1"
task="$2"
shift 2
label="${name^^}"
work="build/proofs/$name"
limit="${PROOF_TIMEOUT:-300}"

# A verdict left by an earlier run must not count
rm -rf "${work:?}/$task" "$work/$task.log"

for tool in sby yosys yosys-abc timeout "$@"; do
    if ! command -v "$tool" >/dev/null; then
        echo "$label FAIL ($task): missing tool $tool"
        exit 1
    fi
done
mkdir -p "$work"

start=$SECONDS
timeout "$limit" sby -f -d "$work/$task" "tests/proofs/$name/$name.sby" "$task" > "$work/$task.log" 2>&1
rc=$?
seconds=$((SECONDS - start))

grep -E "ERROR|returned|failed assertion|DONE" "$work/$task.log" | grep -v "Treating undriven"

# sby writes its verdict first in the status file
status=""
if [ -s "$work/$task/status" ]; then
    read -r status _ < "$work/$task/status"
fi

if [ "$rc" -eq 124 ]; then
    echo "$label FAIL ($task): time-out after $limit s"
    exit 1
fi
if [ "$rc" -eq 0 ] && [ "$status" = PASS ] && grep -q "DONE (PASS, rc=0)" "$work/$task.log"; then
    echo "$label PASS ($task) in $seconds s"
    exit 0
fi
echo "$label FAIL ($task): status ${status:-none}, sby exit code $rc, in $seconds s"
exit 1
