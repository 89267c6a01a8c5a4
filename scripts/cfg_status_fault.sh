#!/usr/bin/env bash
# STATUS test against faulty configuration crossings
set -uo pipefail

lanes=${LANES:-14}
design=$([ "$lanes" = 14 ] && echo design.json || echo "design-l$lanes.json")
work=build/cfg_status_fault/l$lanes
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
crossing=rtl/ccalf_cfg_sync.sv

# Copy the RTL and plant one fault in the crossing of each copy
plant() {
    local name=$1 expression=$2
    rm -rf "$work/$name"
    mkdir -p "$work/$name/rtl"
    cp rtl/*.sv "$work/$name/rtl/"
    sed -i "$expression" "$work/$name/$crossing"
    if cmp -s "$crossing" "$work/$name/$crossing"; then
        echo "cfg_status_fault: FAIL, the $name fault changed nothing in $crossing"
        exit 1
    fi
    echo "cfg_status_fault: $name fault, changed lines:"
    diff "$crossing" "$work/$name/$crossing" | sed -n 's/^> /    /p'
}

plant pending 's/^  assign st_transfer_pending = pending || dirty || commit_pulse || need_seen;/  assign st_transfer_pending = pending;/'
plant reset 's/^      fe_request <= 1.b0;/      fe_request <= 1'"'"'b1;/'

# Run the test on one RTL and compare its outcome with the expected one
failed=0
check() {
    local rtl=$1 expected=$2 files=$3
    local log=$work/cfg-status-$rtl.log outcome
    echo "cfg_status_fault: running cfg-status on the $rtl RTL"
    if make --no-print-directory cfg-status LANES="$lanes" SOURCES="$files" BUILD="$work/$rtl" > "$log" 2>&1; then
        outcome=passed
    else
        outcome=failed
    fi
    grep -E 'cfg_status: (FAIL|PASS|pass)' "$log" | grep -v 'FAIL  .* at [0-9]* ps' | sed 's/^/    /'
    if [ "$outcome" = "$expected" ]; then
        echo "cfg_status_fault: the $rtl RTL $outcome, as expected"
    else
        echo "cfg_status_fault: the $rtl RTL $outcome, expected $expected (log $log)"
        failed=$((failed + 1))
    fi
}

check real passed "$sources"
check pending failed "$(echo "$sources" | sed "s|rtl/|$work/pending/rtl/|g")"
check reset failed "$(echo "$sources" | sed "s|rtl/|$work/reset/rtl/|g")"

if [ "$failed" -eq 0 ]; then
    echo "cfg_status_fault: PASS, the test passes on the RTL and fails on both faults"
else
    echo "cfg_status_fault: FAIL, $failed of 3 outcomes not as expected"
    exit 1
fi
