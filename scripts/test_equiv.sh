#!/bin/sh
# The equivalence proof of each level on its current netlist, then on copies of that netlist with pins moved
# one way for each case. A case passes when its proof fails with the expected line. A clean proof that fails
# fails this test, since a damaged copy would then show nothing.
# MAKE comes from make, FAULT_WORK is a scratch folder.
set -u
build=${BUILD:-build}
work=${FAULT_WORK:-$build/equiv/faults}
cases=tests/cases/equiv_faults
rm -rf "$work"
mkdir -p "$work"

run() {
    log=$1
    shift
    start=$(date +%s)
    $MAKE -s --no-print-directory "$@" > "$log" 2>&1
    status=$?
    echo "$(( $(date +%s) - start )) s" >> "$log"
    return $status
}

# clean proofs
for level in tdc_part ixora_tdc; do
    log=$work/clean_$level.log
    if ! run "$log" equiv-$level EQUIV_FOLDER="$work/clean_$level"; then
        echo "clean $level: FAIL, the proof of the current netlist does not pass"
        grep -E "^equiv-$level|^  (why|differs|reason)" "$log" | sed 's/^/    /'
        echo "test_equiv: FAIL"
        exit 1
    fi
    netlist=$(sed -n "s/^equiv-$level: proving \(.*\) (sha256.*/\1/p" "$log")
    if [ ! -f "$netlist" ]; then
        echo "clean $level: FAIL, the log names no netlist"
        exit 1
    fi
    echo "$netlist" > "$work/clean_$level.netlist"
    echo "clean $level: PASS,$(grep "^equiv-$level: PASS" "$log" | cut -d , -f 2-), $(tail -n 1 "$log")"
done

# fault cases
grep -v '^#' $cases/cases.txt | while read -r fault level expect; do
    [ -n "$fault" ] || continue
    folder=$work/$fault
    mkdir -p "$folder/in"
    tests/scan/rewire.py "$(cat "$work/clean_$level.netlist")" $cases/$fault.txt "$folder/in/damaged.v" \
        > "$folder/edit.log" 2>&1 || {
        echo "fault $fault: FAIL, the netlist could not be edited"; cat "$folder/edit.log"
        echo x >> "$work/failed"; continue; }
    log=$folder/run.log
    if run "$log" equiv-$level EQUIV_NETLIST="$folder/in/damaged.v" EQUIV_FOLDER="$folder/proof"; then
        echo "fault $fault ($level): FAIL, the proof passed on the damaged netlist"
        echo x >> "$work/failed"
    elif grep -Eq -- "$expect" "$log"; then
        echo "fault $fault ($level): caught, $(grep -E -m 1 -- "$expect" "$log" | sed 's/^ *//' | cut -c 1-160)"
    else
        echo "fault $fault ($level): FAIL, the proof failed without '$expect'"
        tail -n 5 "$log" | sed 's/^/    /'
        echo x >> "$work/failed"
    fi
done

if [ -f "$work/failed" ]; then
    echo "test_equiv: FAIL"
    exit 1
fi
echo "test_equiv: PASS"
