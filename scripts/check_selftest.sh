#!/bin/bash
set -u
cases=tests/cases/floorplan
work=build/check_selftest
rm -rf "$work"
mkdir -p "$work"
good=0
bad=0

check() {
    local level=$1 folder=$2
    local extra=()
    if [ "$level" = top ]; then
        extra=(--lef "$folder/ppg_tile.lef")
    fi
    python3 scripts/check_floorplan.py "$level" "$folder/$level.def" --flow "$folder/flow/$level" "${extra[@]}"
}

copy_case() {
    mkdir -p "$1"
    cp -r "$cases/tile.def" "$cases/top.def" "$cases/ppg_tile.lef" "$cases/flow" "$1/"
}

# BASELINES
# The small tile and top meet every target, so each fault below is the only one.
for level in tile top; do
    folder=$work/${level}_baseline
    copy_case "$folder"
    if check "$level" "$folder" > "$folder/check.log" 2>&1; then
        echo "selftest ${level}_baseline: passes, as it should"
        good=$((good + 1))
    else
        echo "selftest ${level}_baseline: FAILS, but meets every target"
        grep '^FAIL' "$folder/check.log"
        bad=$((bad + 1))
    fi
done

# PLANTED FAULTS
# Each patch must make the check fail with the line that its first line expects.
for patch in "$cases"/*.patch; do
    name=$(basename "$patch" .patch)
    level=${name%%_*}
    folder=$work/$name
    copy_case "$folder"
    expect=$(sed -n '1s/^expect: //p' "$patch")
    if [ -z "$expect" ]; then
        echo "selftest $name: the patch has no 'expect:' line"
        bad=$((bad + 1))
        continue
    fi
    if ! (cd "$folder" && patch -p1 -s < "$OLDPWD/$patch"); then
        echo "selftest $name: the patch does not apply"
        bad=$((bad + 1))
        continue
    fi
    check "$level" "$folder" > "$folder/check.log" 2>&1
    status=$?
    line=$(grep '^FAIL' "$folder/check.log" | grep -F -m1 -- "$expect")
    if [ $status -eq 1 ] && [ -n "$line" ]; then
        echo "selftest $name: fails as expected: $line"
        good=$((good + 1))
    else
        echo "selftest $name: exit $status, expected exit 1 with '$expect'"
        grep '^FAIL' "$folder/check.log"
        bad=$((bad + 1))
    fi
done

# MISSING INPUT
folder=$work/missing_def
copy_case "$folder"
rm "$folder/tile.def"
check tile "$folder" > "$folder/check.log" 2>&1
status=$?
line=$(grep '^FAIL' "$folder/check.log" | grep -F -m1 "no DEF file")
if [ $status -eq 1 ] && [ -n "$line" ]; then
    echo "selftest missing_def: fails as expected: $line"
    good=$((good + 1))
else
    echo "selftest missing_def: exit $status, expected exit 1 with 'no DEF file'"
    bad=$((bad + 1))
fi

echo "check selftest: $good cases as expected, $bad not"
[ $bad -eq 0 ]
