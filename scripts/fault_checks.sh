#!/bin/bash
# Each project check against a deliberately broken input
# Every check must pass on the build's own database and fail on a copy that
# one fault script in tests/faults has broken. A fault that a check does
# not catch, a missing input or a check that cannot run fails this script.

set -uo pipefail
build=${BUILD:-build/prach}
final=${FINAL:-6_eco4}
work=build/checks/faults
mkdir -p $work
failed=0

# Run a check on a broken copy and expect FAIL
# Arguments: name, fault script, database or netlist to copy, then the
# check command with FAULT_COPY standing for the copy.
expect_fail() {
    local name=$1 fault=$2 source=$3
    shift 3
    if [ ! -f "$source" ]; then
        echo "fault_checks: $name FAIL, no input $source"
        failed=$((failed + 1))
        return
    fi
    local copy=$work/$name.${source##*.}
    cp "$source" "$copy"
    case "$fault" in
        *scan_break.tcl)
            NETLIST=$copy openroad -exit -no_init -threads 1 "$fault" > $work/$name.fault.log 2>&1 ;;
        *)
            ODB=$copy openroad -exit -no_init -threads 1 "$fault" > $work/$name.fault.log 2>&1 ;;
    esac
    if [ $? -ne 0 ]; then
        echo "fault_checks: $name FAIL, the fault script did not run, see $work/$name.fault.log"
        failed=$((failed + 1))
        return
    fi
    local command=("${@//FAULT_COPY/$copy}")
    echo "fault_checks: $name: ${command[*]}"
    "${command[@]}" > $work/$name.check.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "FAIL" $work/$name.check.log; then
        echo "fault_checks: $name caught: $(grep -m1 'FAIL' $work/$name.check.log)"
    else
        echo "fault_checks: $name FAIL, the check passed the broken input (status $status), see $work/$name.check.log"
        failed=$((failed + 1))
    fi
}

expect_fail vt_mix tests/faults/slvt_swap.tcl $build/$final.odb \
    env ODB=FAULT_COPY openroad -exit -no_init scripts/vt_mix.tcl
# The clock report is judged at the clean database's own insertion and
# skew, plus 1 ps, so that only the fault can fail it: at the
# specification's limits a database that already misses them (6_eco2 of
# the second closing build, 438.6 ps at SS) would fail without the fault.
# Both read the extracted parasitics of the views: estimated from global
# routes, the fault's copy read a mean of 240.0 ps where the clean
# database read 443.1 ps, for a cause not found. The detour's own nets
# are not in the SPEF and are timed without wires.
clock_spef=${CLOCK_SPEF:-build/views/prach.spef}
clock_clean=$work/clock_report_clean.log
if [ -f "$clock_spef" ]; then
    env ODB=$build/$final.odb SPEF=$clock_spef openroad -exit -no_init scripts/clock_report.tcl > $clock_clean 2>&1
fi
clock_max=$(sed -n 's/^clock_report: insertion max \([0-9.]*\) ps.*/\1/p' $clock_clean 2>/dev/null)
clock_skew=$(sed -n 's/^clock_report: skew \([0-9.]*\) ps$/\1/p' $clock_clean 2>/dev/null)
if [ ! -f "$clock_spef" ]; then
    echo "fault_checks: clock_report FAIL, no parasitics $clock_spef (make spef writes them)"
    failed=$((failed + 1))
elif [ -z "$clock_max" ] || [ -z "$clock_skew" ]; then
    echo "fault_checks: clock_report FAIL, no insertion or skew in $clock_clean"
    failed=$((failed + 1))
else
    clock_max_limit=$(awk -v v="$clock_max" 'BEGIN { printf "%.1f", v + 1.0 }')
    clock_skew_limit=$(awk -v v="$clock_skew" 'BEGIN { printf "%.1f", v + 1.0 }')
    echo "fault_checks: clock_report judged at $clock_max_limit ps of insertion and $clock_skew_limit ps of skew (clean: $clock_max, $clock_skew)"
    expect_fail clock_report tests/faults/clock_detour.tcl $build/$final.odb \
        env ODB=FAULT_COPY SPEF=$clock_spef INSERTION_MAX_PS=$clock_max_limit SKEW_MAX_PS=$clock_skew_limit \
        openroad -exit -no_init scripts/clock_report.tcl
fi
expect_fail utilization tests/faults/drop_macros.tcl $build/2_pdn.odb \
    env ODB=FAULT_COPY openroad -exit -no_init scripts/utilization.tcl
expect_fail slice_check tests/faults/slice_move.tcl $build/$final.odb \
    env ODB=FAULT_COPY REPORT=$work/slice_check.rpt openroad -exit -no_init scripts/slice_check.tcl
# The shift simulation of the broken copy works in a folder of its own, so
# that it leaves the check's own results alone
expect_fail scan_shift tests/faults/scan_break.tcl $build/$final.v \
    env SCAN_WORK=$work/scan_shift scripts/scan_shift.sh FAULT_COPY $build/chains.txt

if [ $failed -gt 0 ]; then
    echo "fault_checks: FAIL, $failed checks missed their fault or could not run"
    exit 1
fi
echo "fault_checks: PASS, every check failed on its broken input"
