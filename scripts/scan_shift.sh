#!/usr/bin/env bash
# Scan shift simulation of a placed database (or of a netlist written from one): every chain
# from scan_in[k] to scan_out[k] against the stitch report. The layout and simulator commands
# come from the make include in tools/.
set -uo pipefail

cd "$(dirname "$0")/.."
design=${1:?usage: scan_shift.sh DATABASE.odb|NETLIST.v CHAINS.tsv OUT_DIR}
chains=${2:?usage: scan_shift.sh DATABASE.odb|NETLIST.v CHAINS.tsv OUT_DIR}
out=${3:?usage: scan_shift.sh DATABASE.odb|NETLIST.v CHAINS.tsv OUT_DIR}
simulator=${SIM_COMMAND:?SIM_COMMAND is not set}
kit=${PLATFORM_DIR:?PLATFORM_DIR is not set}/verilog/stdcell
mkdir -p "$out"
rm -f "$out/cells.v" "$out/expected.txt" "$out/nonscan.tsv" "$out/trace.log" "$out/sim.log"
start=$(date +%s)

fail() {
    echo "scan shift: FAIL: $1"
    exit 1
}

# netlist
if [[ $design == *.v ]]; then
    netlist=$design
else
    layout=${LAYOUT_COMMAND:?LAYOUT_COMMAND is not set}
    netlist=$out/netlist.v
    rm -f "$netlist"
    SCAN_DB=$design SCAN_NETLIST=$netlist $layout scripts/scan_shift.tcl > "$out/netlist.log" 2>&1 ||
        fail "writing the netlist of $design (see $out/netlist.log)"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no stitch report $chains"

# cell models, chains and flops off them
python3 scripts/scan_shift.py models "$netlist" "$kit" "$out/cells.v" || fail "cell models"
python3 scripts/scan_shift.py trace "$netlist" "$chains" "$out/expected.txt" "$out/nonscan.tsv" > "$out/trace.log" 2>&1
trace_status=$?
grep -E "^(FAULT|non-scan|[0-9]+ flops)" "$out/trace.log"
[ -s "$out/expected.txt" ] || fail "no expected chain table (see $out/trace.log)"

# shift
timeout 1800 $simulator tests/scan/scan_shift_tb.sv "$netlist" models/*.v -v "$out/cells.v" \
    --top scan_shift_tb +expected="$out/expected.txt" > "$out/sim.log" 2>&1
sim_status=$?
grep -E "^(ERROR|FATAL|[0-9]+ passed, )" "$out/sim.log" | head -60
if [ "$sim_status" -eq 0 ] && ! grep -qE "^[0-9]+ passed, 0 failed" "$out/sim.log"; then
    sim_status=1
fi

end=$(date +%s)
echo "scan shift: $((end - start)) s"
if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ]; then
    fail "netlist trace exit $trace_status ($out/trace.log), shift simulation exit $sim_status ($out/sim.log)"
fi
echo "scan shift: PASS"
