#!/usr/bin/env bash
# Equivalence of one netlist with the RTL by eqcheck; tools/equivalence.mk sets the EQUIV_*
# variables. Exit 0 only on a proof: eqcheck's 1 (a difference), 2 (no answer within the
# budget) and every other code fail.
set -euo pipefail

for name in EQUIV_TOP EQUIV_FILES EQUIV_LIBS EQUIV_CLOCKS EQUIV_DIR EQUIV_STAGES; do
    if [[ -z ${!name:-} ]]; then
        echo "equivalence: $name is not set" >&2
        exit 1
    fi
done
if [[ -z ${EQUIV_NETLIST:-} && -z ${EQUIV_DATABASE:-} ]]; then
    echo "equivalence: neither EQUIV_NETLIST nor EQUIV_DATABASE is set" >&2
    exit 1
fi
if [[ ! -f $EQUIV_STAGES/hints.lec ]]; then
    echo "equivalence: no synthesis stages in $EQUIV_STAGES" >&2
    exit 1
fi

source_root=$(pwd)
tools_dir=$(realpath "$(dirname "$0")")
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
memory=${EQUIV_RSS_GB:-32}

# run folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs
# in the resolved folder and its inputs lie in in/ below it.
mkdir -p "$EQUIV_DIR"
run=$(realpath "$EQUIV_DIR")
rm -rf "$run/in"
rm -f "$run"/job.yaml "$run"/report.json "$run"/eqcheck.log "$run"/result.txt
mkdir -p "$run/in"

# reference from the RTL, scan outputs off where the netlist has stitched chains
ref_options=(--top "$EQUIV_TOP" --threads "$threads" -o "$run/in/ref.v" --findings "$run/in/ref.findings")
for lib in $EQUIV_LIBS; do
    ref_options+=(--lib "$lib")
done
for port in ${EQUIV_REMOVE_PORTS:-}; do
    ref_options+=(--remove-port "$port")
done
for folder in ${EQUIV_INCLUDES:-}; do
    ref_options+=(-I "$source_root/$folder")
done
sources=()
for file in $EQUIV_FILES; do
    sources+=("$source_root/$file")
done
gatesyn ref "${ref_options[@]}" "${sources[@]}" > "$run/ref.log" 2>&1 || {
    tail -20 "$run/ref.log"
    echo "equivalence: the reference could not be written" >&2
    exit 1
}

# Values that the RTL leaves open (an x that it assigns, an undriven net, a read past the end
# of a vector) are don't-care in the reference (golden_x: dont_care), as they are to
# synthesis, so the netlist may hold any value there. Under golden_x: free the netlist had to
# match every value of each x, also in states that the design never reaches: the encoders
# read their windows past the end at grid 7, which no codeword start gives, and the check
# found no register relation that rules that state out, so it never decided.
# Every run lists the places where the reference holds such values.
open_values='^(x|z|undriven|full_case|parallel_case|latch|stop)\b|can pass the end'
if grep -Eq "$open_values" "$run/in/ref.findings"; then
    echo "equivalence: reference findings, where x is don't-care:"
    grep -E "$open_values" "$run/in/ref.findings" | cut -c1-160 | head -20
fi

# netlist: as written by synthesis, or from a layout database without its scan outputs
if [[ -n ${EQUIV_DATABASE:-} ]]; then
    EQUIV_OUT=$run/in/net.v EQUIV_DATABASE=$(realpath "$EQUIV_DATABASE") \
        EQUIV_REMOVE_PORTS="${EQUIV_REMOVE_PORTS:-}" \
        $EQUIV_LAYOUT_COMMAND "$tools_dir/equivalence/write_netlist.tcl" > "$run/netlist.log" 2>&1 || {
        tail -20 "$run/netlist.log"
        echo "equivalence: the netlist could not be written from $EQUIV_DATABASE" >&2
        exit 1
    }
else
    cp "$EQUIV_NETLIST" "$run/in/net.v"
fi

# synthesis stages guide the search; hard links where the file system allows
cp -rl "$(realpath "$EQUIV_STAGES")" "$run/in/stages" 2>/dev/null ||
    cp -r "$(realpath "$EQUIV_STAGES")" "$run/in/stages"

# job
quoted_list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
constant_map() {
    local items=()
    for pair in "$@"; do
        items+=("${pair%%=*}: ${pair#*=}")
    done
    local joined
    joined=$(printf '%s, ' "${items[@]}")
    echo "{${joined%, }}"
}
liberty=()
for lib in $EQUIV_LIBS; do
    liberty+=("$(realpath "$lib")")
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted_list "${liberty[@]}")"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list $EQUIV_CLOCKS)"
    # Several clocks: glitches on clocks and resets and the crossings between clocks are
    # not judged by this check.
    if [[ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]]; then
        echo "control_rule: off"
    fi
    # Registers of the two designs are related from the state that the resets give; registers
    # without a reset may power up as any value in both.
    if [[ -n ${EQUIV_RESETS:-} ]]; then
        echo "reset: $(constant_map $EQUIV_RESETS)"
        echo "reset_cycles: ${EQUIV_RESET_CYCLES:-16}"
    fi
    if [[ -n ${EQUIV_CONSTANTS:-} ]]; then
        echo "constants: $(constant_map $EQUIV_CONSTANTS)"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "budget_rss_gb: $memory"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$run/job.yaml"

# proof
cd "$run"
status=0
/usr/bin/time -f 'wall %e s, peak memory %M kB' -o time.txt \
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
case $status in
    0) verdict="equivalent" ;;
    1) verdict="NOT EQUIVALENT" ;;
    2) verdict="NO ANSWER (undecided or out of budget), counted as a failure" ;;
    3) verdict="the netlist was refused" ;;
    4) verdict="the job, a library or the reference was refused" ;;
    *) verdict="eqcheck could not run (exit $status)" ;;
esac
tail -25 eqcheck.out
echo "equivalence: $verdict; $(tail -1 time.txt); $run" | tee result.txt
exit $((status == 0 ? 0 : 1))
