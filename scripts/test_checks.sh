#!/bin/sh
# Each layout check on the clean databases, then on copies that a fault script has damaged one way. A fault
# passes when its item does not fail on the clean database and gives the expected verdict on the copy. Where
# the item fails on the clean database already (WORSE), the copy must fail it with a larger count.
# MAKE and LAYOUT come from make, FAULT_WORK is a scratch folder.
set -u
build=${BUILD:-build}
work=${FAULT_WORK:-$build/checks/faults}
cases=tests/cases/layout_faults
rm -rf "$work"
mkdir -p "$work"

run_check() {
    check=$1 level=$2 log=$3
    shift 3
    $MAKE -s --no-print-directory "check-$check-$level" CHECK_WORK="$work" "$@" > "$log" 2>&1
}

# the verdict of an item: FAIL if any of its lines fails, else MISS if one is a listed miss, else PASS, or ----
# where nothing was judged
verdict() {
    awk -v item="$2" '$2 == item { seen[$1] = 1 }
        END { if (seen["FAIL"]) print "FAIL"; else if (seen["MISS"]) print "MISS"; else if (seen["PASS"]) print "PASS"; else if (seen["----"]) print "----"; else print "none" }' "$1"
}

failures=0
for level in tdc_part ixora_tdc; do
    for check in floorplan flow; do
        run_check $check $level "$work/clean_${check}_$level.log" CHECK_DATABASE="$build/$level/place.odb" CHECK_STAGE=place
        echo "clean $check $level: exit $?"
        if ! grep -Eq "^check_$check: (PASS|FAIL)" "$work/clean_${check}_$level.log"; then
            echo "test_checks: FAIL, the $check check did not run on the clean $level database"
            tail -n 5 "$work/clean_${check}_$level.log"
            exit 1
        fi
        grep '^FAIL' "$work/clean_${check}_$level.log" | sed 's/^/    finding: /'
    done
done

number=0
grep -v '^#' $cases/cases.txt | while read -r fault level check input source stage item expect; do
    [ -n "$fault" ] || continue
    number=$((number + 1))
    name=$number.$fault
    database=$build/$level/$source.odb
    sdc_var=SDC_$level
    eval sdc=\$$sdc_var
    set -- CHECK_STAGE=
    [ "$stage" = - ] || set -- CHECK_STAGE="$stage"
    [ -f $cases/$fault.pending ] && set -- "$@" CHECK_PENDING=$cases/$fault.pending

    if [ "$input" = db ]; then
        FAULT_INPUT=$database FAULT_OUTPUT=$work/$name.odb $LAYOUT $cases/$fault.tcl > "$work/$name.fault.log" 2>&1
        status=$?
        set -- "$@" CHECK_DATABASE="$work/$name.odb"
    else
        FAULT_INPUT=$sdc FAULT_OUTPUT=$work/$name.sdc $LAYOUT $cases/$fault.tcl > "$work/$name.fault.log" 2>&1
        status=$?
        set -- "$@" CHECK_DATABASE="$database" CHECK_SDC="$work/$name.sdc"
    fi
    if [ $status -ne 0 ]; then
        echo "FAIL $fault: the fault script failed, see $work/$name.fault.log"
        echo x >> "$work/failed"
        continue
    fi

    run_check $check $level "$work/$name.log" "$@"
    exit_status=$?
    clean=$(verdict "$work/clean_${check}_$level.log" "$item")
    damaged=$(verdict "$work/$name.log" "$item")
    figure=$(awk -v item="$item" '$2 == item && $1 != "PASS" { $1 = ""; $2 = ""; print; exit }' "$work/$name.log" | sed 's/^ *//')
    [ -n "$figure" ] || figure=$(awk -v item="$item" '$2 == item { $1 = ""; $2 = ""; print; exit }' "$work/$name.log" | sed 's/^ *//')
    count() { awk -v item="$2" '$2 == item && $1 == "FAIL" { if (match($0, /[0-9]+/)) print substr($0, RSTART, RLENGTH); exit }' "$1"; }
    if [ "$expect" = WORSE ]; then
        before=$(count "$work/clean_${check}_$level.log" "$item")
        after=$(count "$work/$name.log" "$item")
        if [ "$damaged" = FAIL ] && [ $exit_status -ne 0 ] && [ -n "$after" ] && [ "$after" -gt "${before:-0}" ]; then
            echo "PASS $fault: $level $check $item FAIL, ${before:-0} on the clean database, $after on the copy"
        else
            echo "FAIL $fault: $item gave $damaged (${before:-none} before, ${after:-none} after) on the damaged copy, expected more"
            echo x >> "$work/failed"
        fi
    elif [ "$clean" = FAIL ]; then
        echo "FAIL $fault: $item fails on the clean $level database already, so the fault is not shown"
        echo x >> "$work/failed"
    elif [ "$expect" = FAIL ] && { [ "$damaged" != FAIL ] || [ $exit_status -eq 0 ]; }; then
        echo "FAIL $fault: $item gave $damaged with exit $exit_status on the damaged copy, expected FAIL"
        echo x >> "$work/failed"
    elif [ "$expect" = PASS ] && [ "$damaged" != PASS ]; then
        echo "FAIL $fault: $item gave $damaged on the damaged copy, expected PASS"
        echo x >> "$work/failed"
    elif [ "$expect" = MISS ] && { [ "$damaged" != MISS ] || [ $exit_status -ne 0 ]; }; then
        echo "FAIL $fault: $item gave $damaged with exit $exit_status on the damaged copy, expected a listed miss"
        echo x >> "$work/failed"
    else
        echo "PASS $fault: $level $check $item $damaged ($figure)"
    fi
done

if [ -f "$work/failed" ]; then
    echo "test_checks: FAIL, $(wc -l < "$work/failed") cases"
    exit 1
fi
echo "test_checks: PASS"
