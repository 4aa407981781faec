#!/bin/bash
# Bad inputs that must each fail scripts/check_reset_order.tcl
# RESET_ORDER_DB=final.odb RESET_ORDER_RULES=IHP_rcx_patterns.rules tests/reset_order/bad_input.sh SCRATCH

set -u
work=${1:?scratch folder}
database=${RESET_ORDER_DB:?routed database to start from}
rules=${RESET_ORDER_RULES:?extraction rules of its level}
corner=${RESET_ORDER_CORNER:-fast}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
openroad="openroad -exit -no_init -threads ${THREADS:-4}"
mkdir -p "$work"
wrong=0

# One run of the check: name, database, expected verdict, a pattern its
# FAIL line must hold, extra settings
check() {
    local name=$1 odb=$2 expected=$3 pattern=$4
    shift 4
    env "$@" RESET_ORDER_DB="$odb" RESET_ORDER_RULES="$rules" RESET_ORDER_CORNER="$corner" \
        RESET_ORDER_WORK="$work" RESET_ORDER_REPORT="$work/$name.txt" \
        $openroad scripts/check_reset_order.tcl > "$work/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -h "^PASS reset order\|^FAIL reset order" "$work/$name.log" | tail -n 1)
    echo "$name: exit $status, ${verdict:-no verdict}"
    if [ "$expected" = PASS ]; then
        if [ $status -ne 0 ] || [[ "$verdict" != PASS* ]]; then
            echo "  expected PASS"
            wrong=1
        fi
    elif [ $status -eq 0 ] || [[ "$verdict" != FAIL* ]] || ! grep -q "$pattern" <<< "$verdict"; then
        echo "  expected FAIL with '$pattern'"
        wrong=1
    fi
}

# Renames one flop of a copy of the start: pattern of its name, new name,
# database to write
rename_flop() {
    cat > "$work/rename.tcl" <<'EOF'
read_db $::env(START_DB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::env(FLOP_PATTERN) [$inst getName]]} {
        puts "[$inst getName] renamed $::env(FLOP_NAME)"
        $inst rename $::env(FLOP_NAME)
        incr count
    }
}
if {$count != 1} {
    puts "expected one flop to rename, found $count"
    exit 1
}
write_db $::env(BAD_DB)
EOF
    START_DB="$database" FLOP_PATTERN="$1" FLOP_NAME="$2" BAD_DB="$3" $openroad "$work/rename.tcl" \
        > "$work/$(basename "$3" .odb)_edit.log" 2>&1 \
        || { echo "could not write $3, see $work/$(basename "$3" .odb)_edit.log"; exit 1; }
}

# The start must pass, or a check that always fails would pass this test
check start "$database" PASS ""

# The start again, asked for a margin of a whole core period
check whole_period "$database" FAIL "pointer bits at or below" RESET_ORDER_REQUIRED=7.5

# A margin that is not a number
check unparsed_margin "$database" FAIL "not a number" RESET_ORDER_REQUIRED=0.2ns

# No database
check no_database "$work/none.odb" FAIL "no database"

# Link 2's core stage renamed away
rename_flop '^u_link_core_reset_2\.stage1(\$\S*)?$' test_renamed_stage "$work/renamed_stage.odb"
check renamed_stage "$work/renamed_stage.odb" FAIL "expected one flop u_link_core_reset_2.stage1"
rm -f "$work/renamed_stage.odb"

# Link 1's pointer flop for bit 1 renamed, so the earliest clear ends at a
# flop that is not a write pointer
rename_flop '^u_elastic_buffer_1\.write_gray\\?\[1\\?\]' test_renamed_pointer "$work/renamed_pointer.odb"
check renamed_pointer "$work/renamed_pointer.odb" FAIL "not a write_gray or write_address flop"
rm -f "$work/renamed_pointer.odb"

if [ $wrong -ne 0 ]; then
    echo "FAIL: the reset order check did not judge every bad input as expected"
    exit 1
fi
echo "PASS: the reset order check failed on every bad input and passed its start"
