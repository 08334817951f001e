#!/bin/sh
# test_compare_views.sh VIEWS WORK: the view comparison on a folder of views against itself, then against
# copies changed one way each. A case passes when the comparison's exit status and its line are as expected.
set -u
views=$1
work=$2
compare=scripts/compare_views.py
rm -rf "$work"
mkdir -p "$work"
for corner in slow typ fast; do
    [ -f "$views/tdc_part_$corner.lib" ] || { echo "test_compare_views: no view $views/tdc_part_$corner.lib"; exit 1; }
done

passed=0
failed=0

# case NAME STATUS LINE FOLDER [ARGUMENTS]: compares VIEWS with FOLDER
case_run() {
    name=$1
    expected=$2
    line=$3
    folder=$4
    shift 4
    log=$work/$name.log
    $compare "$views" "$folder" "$@" > "$log" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ] && grep -Eq "$line" "$log"; then
        echo "PASS $name: exit $status, $(grep -E "$line" "$log" | head -1 | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status (expected $expected), no line '$line' in $log"
        failed=$((failed + 1))
    fi
}

# copy VIEWS into FOLDER and change one table or pin of the slow view by a small program on its lines
changed() {
    folder=$work/$1
    mkdir -p "$folder"
    cp "$views"/tdc_part_slow.lib "$views"/tdc_part_typ.lib "$views"/tdc_part_fast.lib "$folder"/
    python3 - "$folder/tdc_part_slow.lib" "$2" "$3" "$4" <<'EOF'
import re
import sys

path, pin, what, change = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(path).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{')
number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
if what == "capacitance":
    for index in range(start, len(lines)):
        if re.match(r"\s*(rise_|fall_)?capacitance :", lines[index]):
            lines[index] = re.sub(r": (\S+);", lambda m: f": {float(m.group(1)) + change:.6f};", lines[index])
        if re.match(r"\s*(rise|fall)_capacitance_range", lines[index]):
            lines[index] = number.sub(lambda m: f"{float(m.group(0)) + change:.6f}", lines[index])
        if "timing()" in lines[index]:
            break
elif what == "max_transition":
    index = next(index for index in range(start, len(lines)) if "max_transition :" in lines[index])
    lines[index] = re.sub(r": (\S+);", lambda m: f": {float(m.group(1)) + change:.5f};", lines[index])
elif what == "drop":
    first = next(index for index in range(start, len(lines)) if lines[index].strip() == "timing() {")
    depth = 0
    for end in range(first, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    del lines[first:end + 1]
else:
    table = next(index for index in range(start, len(lines)) if lines[index].strip().startswith(f"{what}("))
    index = table + 1
    while lines[index].strip() != "}":
        lines[index] = re.sub(r'"([^"]*)"', lambda m: '"' + ",".join(
            f"{float(value) + change:.5f}" for value in m.group(1).split(",")) + '"', lines[index])
        index += 1
open(path, "w").write("\n".join(lines))
EOF
}

# the views against themselves
case_run same 0 '^compare_views: PASS' "$views"

# one arc 30 ps late: hit_valid_o's clock-to-output rise at the slow corner (0.030 ns)
changed arc_30ps hit_valid_o cell_rise 0.030
case_run arc_30ps 1 '^FAIL slow: 30\.000 ps at hit_valid_o from clk rising_edge' "$work/arc_30ps"

# the same arc 10 ps late, below the limit, passes and is reported
changed arc_10ps hit_valid_o cell_rise 0.010
case_run arc_10ps 0 '^corner slow: worst timing difference 10\.000 ps at hit_valid_o' "$work/arc_10ps"

# an input's hold constraint 30 ps lower
changed hold_30ps hit_ready_i rise_constraint -0.030
case_run hold_30ps 1 '^FAIL slow: 30\.000 ps at hit_ready_i from clk hold_rising' "$work/hold_30ps"

# pin capacitance 2 fF up fails, 0.5 fF is reported and passes (0.002 and 0.0005 pF)
changed cap_2ff trig_i capacitance 0.002
case_run cap_2ff 1 '^FAIL slow: 2\.0000 fF at trig_i' "$work/cap_2ff"
changed cap_half_ff trig_i capacitance 0.0005
case_run cap_half_ff 0 '^corner slow: .*worst capacitance difference 0\.5000 fF at trig_i' "$work/cap_half_ff"

# a pin's slew limit 0.1 ns lower is a note, judged by the top's own checks
changed limit_note hit_ready_i max_transition -0.1
case_run limit_note 0 '^  note: hit_ready_i max_transition 2507\.350 ps released, 2407\.350 ps after the ECO' "$work/limit_note"

# an arc that only the release has
changed arc_dropped hit_ready_i drop 0
case_run arc_dropped 1 'FAIL hit_ready_i arc from clk hold_rising only in' "$work/arc_dropped"

# a pending row lets a difference over the limits stand as a listed miss, fails once the views agree, and
# lists no view that can't be read or arc in one view only
printf 'tdc_part_eco.views.port_match  a test row\n' > "$work/pending"
export CHECK_PENDING=$work/pending
case_run arc_30ps_listed 0 '^compare_views: PASS but for 1 listed miss: 1 over the limits .*, listed in .* as tdc_part_eco\.views\.port_match: a test row' \
    "$work/arc_30ps" --pending-key tdc_part_eco.views.port_match
case_run same_listed 1 '^compare_views: FAIL, 0 over the limits .*, met, so the pending row tdc_part_eco\.views\.port_match must go' \
    "$views" --pending-key tdc_part_eco.views.port_match
case_run arc_dropped_listed 1 '^FAIL slow: 1 pins, arcs or tables in one view only' \
    "$work/arc_dropped" --pending-key tdc_part_eco.views.port_match
case_run arc_30ps_other_key 1 '^FAIL slow: 30\.000 ps at hit_valid_o' \
    "$work/arc_30ps" --pending-key tdc_part_eco.views.other
unset CHECK_PENDING

# a view that is missing can't be compared
mkdir -p "$work/missing"
cp "$views"/tdc_part_slow.lib "$views"/tdc_part_fast.lib "$work/missing"/
case_run missing 1 '^FAIL typ: view not read' "$work/missing"

echo "test_compare_views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
