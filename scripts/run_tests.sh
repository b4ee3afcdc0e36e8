#!/usr/bin/env bash
# Runs the model self-tests, the unit benches, the four-state run of the top and top-level
# bench cases beyond sign-off's list, and fails on any failure that signoff/pending does
# not list under its own key (test_NAME).
# The simulator command comes from the make include in tools/.
set -uo pipefail

cd "$(dirname "$0")/.."
simulator=${SIM_COMMAND:?SIM_COMMAND is not set}
log_dir=${TEST_LOG_DIR:-build/tests}
mkdir -p "$log_dir"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
passed=0
failed=0
unlisted=()

listed() {
    grep -qE "^test_$1[[:space:]]" signoff/pending 2>/dev/null
}

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        if listed "$name"; then
            echo "FAIL $name (listed in signoff/pending)"
        else
            echo "FAIL $name (not listed)"
            unlisted+=("$name")
        fi
    fi
}

# models
python3 model/rs.py --self-test > "$log_dir/model_rs.log" 2>&1
record model_rs $?
python3 model/frame.py > "$log_dir/model_frame.log" 2>&1
record model_frame $?
python3 model/markers.py > "$log_dir/model_markers.log" 2>&1
record model_markers $?

# documents parse
python3 -m docutils --halt=warning doc/plan.rst /dev/null > "$log_dir/docs.log" 2>&1 &&
    python3 -m docutils --halt=warning doc/interface.rst /dev/null >> "$log_dir/docs.log" 2>&1 &&
    python3 -m docutils --halt=warning doc/design_review.rst /dev/null >> "$log_dir/docs.log" 2>&1 &&
    python3 -m docutils --halt=warning doc/integration.rst /dev/null >> "$log_dir/docs.log" 2>&1
record docs $?

# generated constants match their generator
python3 model/gen_am_values.py > /dev/null && git diff --quiet -- rtl/am_values.vh
record am_values $?
python3 model/gen_power_masks.py > /dev/null && git diff --quiet -- rtl/power_masks.vh
record power_masks $?
python3 model/gen_encoder_rows.py > /dev/null && git diff --quiet -- rtl/encoder_rows.vh
record encoder_rows $?

# unit benches and the four-state run; a bench passes on exit 0 with no failed check
for bench in tests/unit/*_tb.sv tests/top/four_state_tb.sv; do
    name=$(basename "$bench" .sv)
    log="$log_dir/$name.log"
    timeout 600 $simulator -Irtl "$bench" $rtl_files models/*.v tests/models/kit_cells.v \
        --top "$name" --seed 1 > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && ! grep -qE "^[0-9]+ passed, 0 failed" "$log"; then
        status=1
    fi
    record "$name" "$status"
done

# top-level bench cases beyond sign-off's list of bench runs; a case passes on BENCH PASS
run_top() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    timeout 1800 $simulator -Irtl -Itb tb/rsfec_tb.sv $rtl_files models/*.v tests/models/kit_cells.v \
        --top rsfec_tb "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ] && ! grep -qE "^BENCH PASS" "$log"; then
        status=1
    fi
    record "$name" "$status"
}
# a correction of the codeword cut at alignment counted on a marker symbol (design review OWN-17)
run_top top_phases_sparse13 --seed 8 +test=phases +seed=8 +sparse_step=13

echo "$passed passed, $failed failed"
if [ "${#unlisted[@]}" -gt 0 ]; then
    echo "failures not listed in signoff/pending: ${unlisted[*]}"
    exit 1
fi
