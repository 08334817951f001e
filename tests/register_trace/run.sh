#!/bin/sh
set -u

fail() {
    echo "register_trace FAIL: $*"
    exit 1
}

number() {
    case $1 in
        "" | *[!0-9]*) fail "$2" ;;
    esac
}

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: tests/register_trace/run.sh NETLIST WORK_DIR [naive]"
netlist=$1
mode=${3:-}
case $mode in
    "") pairing= ;;
    naive) pairing=--naive ;;
    *) fail "unknown mode $mode" ;;
esac

# folders
[ -f rtl/part/tdc_part.sv ] || fail "run from the repository root"
work=$(realpath -m "$2") || fail "bad WORK_DIR $2"
mkdir -p "$work" || fail "cannot make $work"
for file in rtl.json netlist.json gold.json gate.json registers.txt missing.txt status.txt unproven.txt \
    rtl.log netlist.log cut.log equiv.log; do
    rm -f "$work/$file"
done

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram64=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
sram16=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
for file in "$netlist" "$cells" "$sram64" "$sram16"; do
    [ -f "$file" ] || fail "missing $file"
done
ls rtl/lib/*.sv rtl/part/*.sv > /dev/null 2>&1 || fail "missing rtl"
rtl=$(echo rtl/lib/*.sv rtl/part/*.sv)

yosys_step() {
    yosys -q -l "$work/$1.log" -s "$work/$1.ys" > /dev/null 2>&1 || fail "yosys $1 failed, see $work/$1.log"
}

# rtl
cat > "$work/rtl.ys" << EOF
read_liberty -lib "$cells"
read_liberty -lib "$sram64"
read_liberty -lib "$sram16"
read_slang $rtl --top tdc_part --ignore-assertions
hierarchy -top tdc_part
proc
flatten
opt_clean
memory -nomap
memory_map
opt
dffunmap
opt_clean
write_json "$work/rtl.json"
EOF
yosys_step rtl

# netlist
cat > "$work/netlist.ys" << EOF
read_liberty -ignore_miss_func "$cells"
read_liberty -lib "$sram64"
read_liberty -lib "$sram16"
read_verilog "$netlist"
hierarchy -top tdc_part
flatten
opt_clean
dffunmap
opt_clean
write_json "$work/netlist.json"
EOF
yosys_step netlist

# cut
python3 tests/register_trace/cut.py "$work/netlist.json" "$work/rtl.json" "$work" $pairing \
    > "$work/cut.log" 2>&1 || fail "cut.py failed, see $work/cut.log"

# proof
cat > "$work/equiv.ys" << EOF
read_json "$work/gold.json"
read_json "$work/gate.json"
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple
equiv_status
EOF
yosys_step equiv

# verdict
log=$work/equiv.log
sed -n '/Executing EQUIV_STATUS pass/,$p' "$log" > "$work/status.txt"
total=$(wc -l < "$work/registers.txt")
missing=$(wc -l < "$work/missing.txt")
[ "$total" -gt 0 ] || fail "no registers of u_spectra found"
found=$(sed -n 's/^Found \([0-9][0-9]*\) \$equiv cells in equiv:$/\1/p' "$work/status.txt")
proven=$(sed -n 's/^ *Of those cells \([0-9][0-9]*\) are proven and [0-9][0-9]* are unproven\.$/\1/p' "$work/status.txt")
unproven=$(sed -n 's/^ *Of those cells [0-9][0-9]* are proven and \([0-9][0-9]*\) are unproven\.$/\1/p' "$work/status.txt")
number "$found" "no single equiv_status result in $log"
number "$proven" "no single equiv_status result in $log"
number "$unproven" "no single equiv_status result in $log"
sed -n 's/^ *Unproven \$equiv [^ ]*: \\d:\(.*\)_gold \\d:.*_gate$/\1/p' "$work/status.txt" > "$work/unproven.txt"
[ "$found" -eq $((total - missing)) ] || fail "$found \$equiv cells for $((total - missing)) paired registers in $log"
[ $((proven + unproven)) -eq "$found" ] && [ "$(wc -l < "$work/unproven.txt")" -eq "$unproven" ] ||
    fail "equiv_status counts do not add up in $log"
grep -vxFf "$work/registers.txt" "$work/unproven.txt" > /dev/null && fail "unknown register unproven in $log"

failed=$(sort -u "$work/unproven.txt" "$work/missing.txt")
if [ -n "$failed" ]; then
    fail "$(echo "$failed" | wc -l) of $total unproven: $(echo "$failed" | paste -sd " " -)"
fi
echo "register_trace PASS: $total of $total registers of u_spectra proved"
