#!/usr/bin/env bash
# the make include passes every setting through the environment
set -euo pipefail -o noglob

level=$EQUIV_LEVEL
top=$EQUIV_TOP
tools=$(pwd)/tools/equiv

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one below.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in"
rm -f "$work"/{job.yaml,eqcheck.log,report.json,reference.log,run.log,result.txt}
mkdir "$work/in"

# netlist
found=0
if [ -n "${EQUIV_NETLIST:-}" ]; then
    netlist=$EQUIV_NETLIST
    [ -f "$netlist" ] || found=1
    : > "$work/result.txt"
else
    netlist=$("$tools/latest_netlist.py" "$EQUIV_RESULTS" --stages $EQUIV_STAGES --stage "${EQUIV_STAGE:-}" \
        --words $EQUIV_WORDS --parameters $EQUIV_PARAMETERS 2> "$work/result.txt") || found=$?
fi
cat "$work/result.txt"
if [ "$found" -ne 0 ]; then
    echo "equiv-$level: FAIL, no netlist to prove" | tee -a "$work/result.txt"
    exit 1
fi
echo "equiv-$level: proving $netlist (sha256 $(sha256sum < "$netlist" | cut -c 1-16)) against the RTL" \
    | tee -a "$work/result.txt"

# reference
options=()
for lib in $EQUIV_LIBS; do options+=(--lib "$lib"); done
for parameter in $EQUIV_PARAMETERS; do options+=(-G "$parameter"); done
for box in $EQUIV_BLACKBOXES; do options+=(--blackbox "$box"); done
for port in $EQUIV_REMOVED_PORTS; do options+=(--remove-port "$port"); done
$EQUIV_REFERENCE --top "$top" "${options[@]}" --threads "$EQUIV_THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_SOURCES > "$work/reference.log" 2>&1 || {
    tail -20 "$work/reference.log"
    echo "equiv-$level: FAIL, the reference could not be written" | tee -a "$work/result.txt"
    exit 1
}

# netlist copy without the removed ports, their pads and the scan data
"$tools/copy_netlist.py" "$netlist" "$work/in/net.v" --remove $EQUIV_REMOVED_PORTS --pads $EQUIV_PADS \
    --scan-enable "$EQUIV_SCAN_ENABLE" --scan-cells $EQUIV_SCAN_CELLS --buffers $EQUIV_BUFFERS \
    --inverters $EQUIV_INVERTERS || {
    echo "equiv-$level: FAIL, the netlist could not be copied" | tee -a "$work/result.txt"
    exit 1
}

# job
quoted() {
    local list="" item
    for item in "$@"; do list+="${list:+, }'$item'"; done
    echo "[$list]"
}
constants=""
for constant in $EQUIV_CONSTANTS; do constants+="${constants:+, }${constant%%=*}: ${constant#*=}"; done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $EQUIV_LIBS)"
    [ -z "$EQUIV_IGNORED_CELLS" ] || echo "ignored_cells: $(quoted $EQUIV_IGNORED_CELLS)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $EQUIV_CLOCKS)"
    # several clocks need the control rule off, so glitches and crossings go unchecked there
    [ "$(echo $EQUIV_CLOCKS | wc -w)" -eq 1 ] || echo "control_rule: off"
    echo "constants: {$constants}"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "budget_rss_gb: $EQUIV_MEMORY"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# proof, with a margin over the checker's own budget in case it hangs
start=$(date +%s%N)
status=0
(cd "$work" && timeout $((EQUIV_BUDGET + 120)) $EQUIVALENCE --config job.yaml) > "$work/run.log" 2>&1 \
    || status=$?
milliseconds=$((($(date +%s%N) - start) / 1000000))

if ! "$tools/verdict.py" "$work/report.json" "$status" "$milliseconds" "$netlist" "equiv-$level" \
        | tee -a "$work/result.txt"; then
    tail -5 "$work/run.log" | cut -c 1-600
    exit 1
fi
