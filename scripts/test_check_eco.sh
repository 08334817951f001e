#!/usr/bin/env bash
# the closing ECO's report check on a good report and on copies damaged one way each
set -u
work=${ECO_CHECK_WORK:-build/checks/eco_faults}
mkdir -p "$work"
passed=0
failed=0

cat > "$work/template.rpt" <<'REPORT'
margins setup 0.02 hold 0.02
setup_wns_slow -0.010 0.031
setup_tns_slow -0.010 0.000
hold_wns_slow 0.200 0.200
hold_wns_fast 0.015 0.060
slew_violations 2 0
capacitance_violations 0 0
fanout_violations 0 0
shift_hold_wns_slow 0.120 0.120
shift_hold_wns_fast -0.030 0.025
cells_added 1
cells_removed 0
cells_resized 1
cells_moved 2
nets_routed 6
added hold1 sg13g2_dlygate4sd3_1
resized _1234_ sg13g2_nand2_1 sg13g2_nand2_2
REPORT

# case EXPECT SED: the report edited by SED must end in EXPECT (PASS or FAIL)
case_run() {
    local name=$1 expect=$2 edit=$3
    sed -e "$edit" "$work/template.rpt" > "$work/$name.rpt"
    local output
    output=$(CHECK_PENDING=/dev/null scripts/check_eco.py "$work/$name.rpt" tdc_part 2>&1)
    local status=$?
    local verdict=PASS
    [ $status -eq 0 ] || verdict=FAIL
    if [ "$verdict" = "$expect" ] && { [ "$expect" = PASS ] || echo "$output" | grep -q '^FAIL'; }; then
        echo "ok    $name: $verdict"
        passed=$((passed + 1))
    else
        echo "WRONG $name: $verdict, expected $expect"
        echo "$output" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

case_run good PASS ''
case_run setup_missed FAIL 's/^setup_wns_slow .*/setup_wns_slow -0.010 -0.004/'
case_run hold_missed FAIL 's/^hold_wns_fast .*/hold_wns_fast 0.015 -0.002/'
case_run slew_left FAIL 's/^slew_violations .*/slew_violations 2 1/'
case_run shift_hold_missed FAIL 's/^shift_hold_wns_fast .*/shift_hold_wns_fast -0.030 -0.010/'
case_run count_wrong FAIL 's/^cells_added 1/cells_added 2/'
case_run line_unknown FAIL '$a wires 12'
case_run figure_gone FAIL '/^hold_wns_slow/d'
case_run number_bad FAIL 's/^cells_moved 2/cells_moved two/'

echo "test_check_eco: $passed passed, $failed failed"
[ $failed -eq 0 ]
