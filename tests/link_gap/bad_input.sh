#!/bin/bash
# Bad inputs that must each fail scripts/check_link_gap.tcl
# LINK_GAP_DB=4_cts.odb [LINK_GAP_ROUTED_DB=final.odb] tests/link_gap/bad_input.sh SCRATCH

set -u
work=${1:?scratch folder}
database=${LINK_GAP_DB:?database to start from}
corner=${LINK_GAP_CORNER:-fast}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
platform=$FLOW_HOME/platforms/ihp-sg13g2
openroad="openroad -exit -no_init -threads ${THREADS:-4}"
mkdir -p "$work"
wrong=0

# One run of the check on placement estimates: name, database, expected
# verdict, a pattern its FAIL line must hold, extra settings
check() {
    local name=$1 odb=$2 expected=$3 pattern=$4
    shift 4
    env "$@" LINK_GAP_DB="$odb" LINK_GAP_CORNER="$corner" LINK_GAP_PARASITICS=${parasitics:-placement} \
        LINK_GAP_RC="$platform/setRC.tcl" LINK_GAP_WORK="$work" LINK_GAP_REPORT="$work/$name.txt" \
        $openroad scripts/check_link_gap.tcl > "$work/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -h "^PASS link gap\|^FAIL link gap" "$work/$name.log" | tail -n 1)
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

# The placed start must pass at fast, or a check that always fails would
# pass this test
check start "$database" PASS ""

# Link 0's pointer flop for bit 0 clocked through eight more buffers, so
# its update reaches the first stage about 0.3 ns later at fast
cat > "$work/delayed_clock.tcl" <<'EOF'
read_db $::env(START_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach inst [$block getInsts] {
    if {[regexp {^u_elastic_buffer_0\.pointer_sync\.stage1\\?\[0\\?\]} [$inst getName]]} {
        set stage $inst
    }
}
set source [$stage findITerm D]
while {1} {
    foreach iterm [[$source getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
    }
    set source [$driver findITerm A]
}
set clock_pin [$driver findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$driver getLocation]
for {set k 0} {$k < 8} {incr k} {
    set inst [odb::dbInst_create $block $buffer test_pointer_clock_delay_$k]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block test_pointer_clock_delay_$k]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
}
$clock_pin connect $net
puts "[$driver getName]/CLK moved behind 8 buffers"
write_db $::env(BAD_DB)
EOF
START_DB="$database" BAD_DB="$work/delayed_clock.odb" $openroad "$work/delayed_clock.tcl" > "$work/delayed_clock_edit.log" 2>&1 \
    || { echo "could not write the delayed database, see $work/delayed_clock_edit.log"; exit 1; }
check delayed_clock "$work/delayed_clock.odb" FAIL "pointer bits outside the allowance"

# The start again, with an allowance of 0.1 ns less setup and hold
check tight_band "$database" FAIL "pointer bits outside the allowance" LINK_GAP_BAND=0.1

# A first stage renamed away, so bit 1 of link 2 can't be found
cat > "$work/renamed_stage.tcl" <<'EOF'
read_db $::env(START_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_elastic_buffer_2\.pointer_sync\.stage1\\?\[1\\?\]} [$inst getName]]} {
        $inst rename test_renamed_stage
    }
}
write_db $::env(BAD_DB)
EOF
START_DB="$database" BAD_DB="$work/renamed_stage.odb" $openroad "$work/renamed_stage.tcl" > "$work/renamed_stage_edit.log" 2>&1 \
    || { echo "could not write the renamed database, see $work/renamed_stage_edit.log"; exit 1; }
check renamed_stage "$work/renamed_stage.odb" FAIL "expected first synchronizer stages"
rm -f "$work/delayed_clock.odb" "$work/renamed_stage.odb"

# No database, and an unrouted one taken for extraction
check no_database "$work/none.odb" FAIL "no database"
parasitics=extracted check unrouted "$database" FAIL "no routed net" \
    LINK_GAP_RULES="$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

# A routed database whose pointer net of link 1, bit 2 has lost its wire, so
# extraction leaves that net without parasitics
if [ -n "${LINK_GAP_ROUTED_DB:-}" ]; then
    cat > "$work/unwired_net.tcl" <<'EOF'
read_db $::env(START_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_elastic_buffer_1\.pointer_sync\.stage1\\?\[2\\?\]} [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
        odb::dbWire_destroy [$net getWire]
        puts "[$net getName] unwired"
    }
}
write_db $::env(BAD_DB)
EOF
    START_DB="$LINK_GAP_ROUTED_DB" BAD_DB="$work/unwired_net.odb" $openroad "$work/unwired_net.tcl" > "$work/unwired_net_edit.log" 2>&1 \
        || { echo "could not write the unwired database, see $work/unwired_net_edit.log"; exit 1; }
    parasitics=extracted check unwired_net "$work/unwired_net.odb" FAIL "no parasitics on 1 loaded nets" \
        LINK_GAP_RULES="$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    rm -f "$work/unwired_net.odb"
fi

if [ $wrong -ne 0 ]; then
    echo "FAIL: the link gap check did not judge every bad input as expected"
    exit 1
fi
echo "PASS: the link gap check failed on every bad input and passed its start"
