#!/bin/sh
set -u
build=${BUILD:-build}
work=${ECO_TEST_WORK:-$build/eco_patch_test}
cases=tests/eco
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

pass() {
    echo "$1: PASS"
    passed=$((passed + 1))
}

fail() {
    echo "$1: FAIL, $2"
    [ -f "$3" ] && sed 's/^/    /' "$3" | tail -n 12
    failed=$((failed + 1))
}

# the small pair gives the known patch
python3 scripts/eco_patch.py $cases/new.v --released $cases/released.v --patch "$work/eco.patch" \
    --report "$work/eco_report.txt" > "$work/patch.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    fail "known patch" "the patch program exited $status" "$work/patch.log"
elif ! diff -u $cases/expected.patch "$work/eco.patch" > "$work/patch.diff"; then
    fail "known patch" "the patch differs from $cases/expected.patch" "$work/patch.diff"
elif ! grep -q "^eco: PASS, verified" "$work/patch.log"; then
    fail "known patch" "the log shows no verification" "$work/patch.log"
else
    pass "known patch"
fi

# the known patch passes the check on its own
python3 scripts/eco_patch.py $cases/new.v --released $cases/released.v --check $cases/expected.patch \
    > "$work/check_good.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^eco: PASS" "$work/check_good.log"; then
    pass "known patch checked"
else
    fail "known patch checked" "the check exited $status" "$work/check_good.log"
fi

# one connection moved to a wrong net must fail the check at the register behind it
python3 scripts/eco_patch.py $cases/new.v --released $cases/released.v --check $cases/bad.patch \
    > "$work/check_bad.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
    fail "bad patch" "the check exited $status, not 1" "$work/check_bad.log"
elif ! grep -q '^  u_core\.s_q\$_DFF_PN0_ D$' "$work/check_bad.log"; then
    fail "bad patch" "the check does not name u_core.s_q\$_DFF_PN0_ D" "$work/check_bad.log"
else
    pass "bad patch"
    sed 's/^/    /' "$work/check_bad.log"
fi

echo "test_eco_patch: $passed passed, $failed failed"
[ $failed -eq 0 ]
