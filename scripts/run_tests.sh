#!/usr/bin/env bash
# Runs the model self-tests, the unit benches, the four-state run of the top and top-level
# bench cases beyond sign-off's list, and fails on any failure that signoff/pending does
# not list under its own key (test_NAME).
# The simulator command comes from the make include in tools/. DESIGN_JSON names the design
# (default design.json).
set -uo pipefail

cd "$(dirname "$0")/.."
simulator=${SIM_COMMAND:?SIM_COMMAND is not set}
log_dir=${TEST_LOG_DIR:-build/tests}
mkdir -p "$log_dir"

design_json=${DESIGN_JSON:-design.json}
field() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."): d = d[key]
print(" ".join(d) if isinstance(d, list) else d)' "$design_json" "$1"
}
rtl_files=$(field files)
rtl_include=-I$(field inc)
bench_file=$(field bench.files)
bench_include=-I$(dirname "$bench_file")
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
    timeout 600 $simulator $rtl_include "$bench" $rtl_files models/*.v tests/models/kit_cells.v \
        --top "$name" --seed 1 > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && ! grep -qE "^[0-9]+ passed, 0 failed" "$log"; then
        status=1
    fi
    record "$name" "$status"
done

# top-level bench cases beyond sign-off's list of bench runs, run side by side
# (TEST_JOBS at a time); a case passes on exit 0 with BENCH PASS
top_cases=()
# ring reset 0 to 7 clk_ring cycles after a SNAPSHOT write, every count in a snapshot read after it
top_cases+=("top_snapringreset_seed1 --seed 1 +test=snapringreset +seed=1")
# datapath reset 0 to 23 clk_line edges before a counter read latches
top_cases+=("top_resetread_seed1 --seed 1 +test=resetread +seed=1")
# test=phases with the cut moved in steps of 1 to 14 cycles, three seeds each
for step in $(seq 1 14); do
    for seed in 1 3 8; do
        top_cases+=("top_phases_sparse${step}_seed${seed} --seed $seed +test=phases +seed=$seed +sparse_step=$step")
    done
done
# a datapath reset that cuts a codeword with 14 corrections (the mutant survivor of the
# thirteenth entry of bank 1 of the Chien unit fails it)
top_cases+=("top_cutcorrections_seed8 --seed 8 +test=cutcorrections +seed=8")
# restarts and lock losses that end alignment across the whole pair; the pair in progress
# must leave with every block header marked and be counted once (about 57 us simulated,
# past the default watchdog)
for seed in 1 2 3; do
    top_cases+=("top_cutpair_seed${seed} --seed $seed +test=cutpair +seed=$seed +watchdog_ns=150000")
done
# a one-bit slip on PMA receive lane 3, then two lanes of equal skew exchanged; the lanes
# that see other lane numbers lose lock after three markers and the block aligns by itself
for seed in 1 2; do
    top_cases+=("top_bitslip_seed${seed} --seed $seed +test=bitslip +seed=$seed")
done
run_top() {
    local name=$1
    shift
    timeout 1800 $simulator $rtl_include $bench_include $bench_file $rtl_files models/*.v tests/models/kit_cells.v \
        --top rsfec_tb "$@" > "$log_dir/$name.log" 2>&1
    echo "rc $?" > "$log_dir/$name.rc"
}
export -f run_top
export simulator rtl_files rtl_include bench_file bench_include log_dir
rm -f "$log_dir"/top_*.rc
printf '%s\n' "${top_cases[@]}" | xargs -P "${TEST_JOBS:-8}" -L 1 bash -c 'run_top "$@"' _
for case in "${top_cases[@]}"; do
    name=${case%% *}
    status=1
    if [ -f "$log_dir/$name.rc" ] && [ "$(cat "$log_dir/$name.rc")" = "rc 0" ] &&
        grep -qE "^BENCH PASS" "$log_dir/$name.log"; then
        status=0
    fi
    record "$name" "$status"
done

echo "$passed passed, $failed failed"
if [ "${#unlisted[@]}" -gt 0 ]; then
    echo "failures not listed in signoff/pending: ${unlisted[*]}"
    exit 1
fi
