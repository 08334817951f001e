#!/bin/sh
# Each simulation check on its clean input, then on a copy made bad one way for each case. A case passes
# when its run fails with the expected line. A clean run that fails is a finding about the design, and a
# clean run that gives no verdict fails this test.
# MAKE comes from make, FAULT_WORK is a scratch folder, and SIM_CHECKS may name the checks to run.
set -u
build=${BUILD:-build}
work=${FAULT_WORK:-$build/simchecks/faults}
netlist=${SIM_PART_NETLIST:-$build/tdc_part/final.v}
cases=tests/cases/sim_faults
checks=${SIM_CHECKS:-sim-scan-tdc_part sim-scan-ixora_tdc sim-xprop-rtl sim-xprop-netlist sim-power sim-fitter sim-spectra sim-mask sim-correction sim-reset-edge sim-spi-gap sim-status-stop sim-restart sim-bench}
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

failures=0

selected() {
    case " $checks " in *" $1 "*) return 0 ;; esac
    return 1
}

# clean runs; the chip bench runs once for each run that a fault case damages
clean() {
    log=$1
    shift
    if run "$log" "$@"; then
        verdict=PASS
    elif grep -Eq '^(SCAN FAIL|XPROP FAIL|power FAIL|FITTER FAIL|SPECTRA FAIL|MASK FAIL|CORRECTION FAIL|RESET_EDGE FAIL|SPI_GAP FAIL|STATUS_STOP FAIL|BENCH FAIL|RESTART FAIL|FAIL .*chains not stitched)' "$log"; then
        verdict="FAIL (finding)"
    else
        verdict="no verdict"
        failures=$((failures + 1))
    fi
    echo "clean $*: $verdict, $(tail -n 1 "$log")"
    grep -E '^(FAIL|.*ERROR)' "$log" | head -5 | sed 's/^/    /'
}

for check in $checks; do
    [ $check = sim-bench ] || clean "$work/clean_$check.log" $check
done
if selected sim-bench; then
    for bench_run in $(cat $cases/bench_*.run | sort -u | tr ' ' ','); do
        clean "$work/clean_bench_$bench_run.log" sim-bench BENCH_RUN="$(echo $bench_run | tr ',' ' ')" \
            BENCH_WORK="$work/clean_bench_$bench_run"
    done
fi

# fault cases
grep -v '^#' $cases/cases.txt | while read -r fault check expect; do
    [ -n "$fault" ] || continue
    selected $check || continue
    folder=$work/$fault
    mkdir -p "$folder"
    case $fault in
    scan_*)
        tests/scan/rewire.py "$netlist" $cases/$fault.txt "$folder/final.v" > "$folder/edit.log" 2>&1 || {
            echo "fault $fault: FAIL, the netlist could not be edited"; cat "$folder/edit.log"; exit 1; }
        set -- SIM_PART_NETLIST="$folder/final.v" SCAN_WORK="$folder" ;;
    xprop_*)
        mkdir -p "$folder/rtl"
        cp -r rtl/lib rtl/part rtl/top "$folder/rtl/"
        sed -i -f $cases/$fault.sed "$folder/rtl/part/tdc_part.sv"
        if cmp -s rtl/part/tdc_part.sv "$folder/rtl/part/tdc_part.sv"; then
            echo "fault $fault: FAIL, the edit changed nothing"; exit 1
        fi
        set -- XPROP_RTL="$(ls "$folder"/rtl/lib/*.sv "$folder"/rtl/part/*.sv "$folder"/rtl/top/*.sv | tr '\n' ' ')" \
            XPROP_WORK="$folder" ;;
    power_*)
        set -- POWER_LIMIT_PCT="$(grep -v '^#' $cases/$fault.txt | head -n 1)" ;;
    fitter_*)
        set -- FITTER_FIT_MIN="$(grep -v '^#' $cases/$fault.txt | head -n 1)" UNITS_WORK="$folder" ;;
    spectra_*)
        cp tests/spectra/spectra_tb.sv "$folder/"
        sed -i -f $cases/$fault.sed "$folder/spectra_tb.sv"
        if cmp -s tests/spectra/spectra_tb.sv "$folder/spectra_tb.sv"; then
            echo "fault $fault: FAIL, the edit changed nothing"; exit 1
        fi
        set -- SPECTRA_TB="$folder/spectra_tb.sv" UNITS_WORK="$folder" ;;
    bench_*)
        cp -r tb "$folder/"
        for file in "$folder"/tb/ixora_tdc_tb.sv "$folder"/tb/model/ixora_model_pkg.sv; do sed -i -f $cases/$fault.sed "$file"; done
        if diff -rq tb "$folder/tb" > /dev/null; then
            echo "fault $fault: FAIL, the edit changed nothing"; exit 1
        fi
        set -- BENCH_DIR="$folder/tb" BENCH_RUN="$(cat $cases/$fault.run)" BENCH_WORK="$folder" ;;
    rtl_*)
        # the case's first line names the file that its edit changes
        file=$(sed -n '1s/^# file //p' $cases/$fault.sed)
        mkdir -p "$folder/rtl"
        cp -r rtl/lib rtl/part rtl/top "$folder/rtl/"
        sed -i -f $cases/$fault.sed "$folder/$file"
        if [ -z "$file" ] || cmp -s "$file" "$folder/$file"; then
            echo "fault $fault: FAIL, the edit changed nothing"; exit 1
        fi
        set -- UNIT_RTL="$folder/rtl" UNITS_WORK="$folder" ;;
    restart_*)
        set -- RESTART_BOUND="$(grep -v '^#' $cases/$fault.txt | head -n 1)" RESTART_WORK="$folder" ;;
    *)
        echo "fault $fault: FAIL, no way to apply it"; exit 1 ;;
    esac
    log=$folder/run.log
    if run "$log" $check "$@"; then
        echo "fault $fault ($check): FAIL, the check passed on the bad input"
        exit 1
    elif grep -Eq -- "$expect" "$log"; then
        echo "fault $fault ($check): caught, $(grep -E -m 1 -- "$expect" "$log")"
    else
        echo "fault $fault ($check): FAIL, the run failed without '$expect'"
        tail -n 5 "$log" | sed 's/^/    /'
        exit 1
    fi
done || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
    echo "test_sim_checks: FAIL"
    exit 1
fi
echo "test_sim_checks: PASS"
