#!/bin/sh
# The timing and layout measurements on the clean layouts, then on inputs damaged one way each. A fault passes
# when its item does not fail on the clean layout and fails, with a non-zero exit, on the damaged input.
# MAKE and LAYOUT come from make, FAULT_WORK is a scratch folder.
set -u
build=${BUILD:-build}
work=${FAULT_WORK:-$build/timing/faults}
cases=tests/cases/timing_faults
rm -rf "$work"
mkdir -p "$work"

run_target() {
    target=$1 log=$2
    shift 2
    $MAKE -s --no-print-directory "$target" TIMING_WORK="$work/$(basename "$log" .log)" "$@" > "$log" 2>&1
}

# the verdict of an item: FAIL if any of its lines fails, else MISS if one is a listed miss, else PASS, or ----
# where it was only noted
verdict() {
    awk -v item="$2" '$2 == item { seen[$1] = 1 }
        END { if (seen["FAIL"]) print "FAIL"; else if (seen["MISS"]) print "MISS"; else if (seen["PASS"]) print "PASS"; else if (seen["----"]) print "----"; else print "none" }' "$1"
}

# clean runs, with the known misses as pending rows
for target in timing-flat timing-clock timing-clock-part timing-tm2; do
    run_target $target "$work/clean_$target.log"
    echo "clean $target: exit $?"
    script=$(echo $target | sed 's/timing-flat/flat_timing/; s/timing-clock.*/clock_tree/; s/timing-tm2/tm2_spacing/')
    if ! grep -Eq "^$script: (PASS|FAIL)" "$work/clean_$target.log"; then
        echo "test_timing_checks: FAIL, $target did not run on the clean layout"
        tail -n 5 "$work/clean_$target.log"
        exit 1
    fi
    grep '^FAIL' "$work/clean_$target.log" | sed 's/^/    finding: /'
done

grep -v '^#' $cases/cases.txt | while read -r fault target input mode corner item expect; do
    [ -n "$fault" ] || continue
    set -- TIMING_MODES=$mode TIMING_CORNERS=$corner
    [ "$mode" = - ] && set --
    status=0
    case $input in
    part_netlist)
        FAULT_INPUT=$TIMING_PART_NETLIST FAULT_OUTPUT=$work/$fault.v $LAYOUT $cases/$fault.tcl > "$work/$fault.fault.log" 2>&1 || status=$?
        set -- "$@" TIMING_PART_NETLIST=$work/$fault.v ;;
    sdc)
        mkdir -p "$work/$fault.sdc"
        for sdc in $TIMING_SDC_DIR/*.sdc; do cp "$sdc" "$work/$fault.sdc/"; done
        FAULT_INPUT=$TIMING_SDC_DIR/ixora_tdc.$mode.sdc FAULT_OUTPUT=$work/$fault.sdc/ixora_tdc.$mode.sdc \
            $LAYOUT $cases/$fault.tcl > "$work/$fault.fault.log" 2>&1 || status=$?
        set -- "$@" TIMING_SDC_DIR=$work/$fault.sdc ;;
    def)
        FAULT_INPUT=$TM2_DEF FAULT_OUTPUT=$work/$fault.def $LAYOUT $cases/$fault.tcl > "$work/$fault.fault.log" 2>&1 || status=$?
        set -- "$@" TM2_DEF=$work/$fault.def TM2_GDS=$work/$fault.gds ;;
    limit)
        set -- "$@" $(grep -v '^#' $cases/$fault.env) ;;
    *)
        echo "FAIL $fault: unknown input $input"
        echo x >> "$work/failed"
        continue ;;
    esac
    if [ $status -ne 0 ]; then
        echo "FAIL $fault: the fault script failed, see $work/$fault.fault.log"
        echo x >> "$work/failed"
        continue
    fi

    run_target $target "$work/$fault.log" "$@"
    exit_status=$?
    clean=$(verdict "$work/clean_$target.log" "$item")
    damaged=$(verdict "$work/$fault.log" "$item")
    figure=$(awk -v item="$item" '$2 == item && $1 == "FAIL" { $1 = ""; $2 = ""; print; exit }' "$work/$fault.log" | sed 's/^ *//')
    if [ "$clean" = FAIL ] || [ "$clean" = none ]; then
        echo "FAIL $fault: $item gave $clean on the clean layout, so the fault is not shown"
        echo x >> "$work/failed"
    elif [ "$damaged" != "$expect" ] || [ $exit_status -eq 0 ]; then
        echo "FAIL $fault: $item gave $damaged with exit $exit_status on the damaged input, expected $expect"
        echo x >> "$work/failed"
    else
        echo "PASS $fault: $target $item $clean on the clean layout, $damaged on the damaged input ($figure)"
    fi
done

if [ -f "$work/failed" ]; then
    echo "test_timing_checks: FAIL, $(wc -l < "$work/failed") cases"
    exit 1
fi
echo "test_timing_checks: PASS"
