# rsfec sign-off: files, macros, modes, scan and crossings of this implementation. The
# specification's limits, the routing layers and the macros' power stand in the locked file.
# The feed points of the static drop analysis, [power] sources, stand in a file of their own
# that scripts/power_sources.py generates from the routed grid (make power-sources).
include = ["signoff/rsfec.limits.toml", "signoff/rsfec.power.toml"]
design = "design.json"
# The timing audit of this level runs single-threaded for about an hour (55 min in whole-3;
# whole-4 was stopped at the 60-minute limit), so every time-out gets six times its length.
patience = 6

[files]
synth = "build/rsfec/synth.v"
def = "build/rsfec/6_final.def"
gds = "build/rsfec/6_final.gds"

# macros: our behavioural models with the kit's abstract and typical Liberty
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rsfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsfec_shift.sdc"]

# scan ports in functional mode, where they are idle: a fifth of the period keeps their
# wires short and their hold checked
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.13]
output_ns = [0.0, 0.13]

# scan, added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement; the RTL ties the scan outputs low"

# resets
[[crossing]]
scheme = "other"
from = ["rst_line_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives the resets straight into the logic"

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and leaves through a two-stage synchronizer in each of its domains"

# single bits between clk_ring and the line clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.phase_slip*", "u_interleave.beat_flags[5]*", "lanes[*].u_am_lock.locked*",
        "u_clock_reset.u_line_reset.stage2*", "u_counters.snapshot_ack*"]
reason = "status levels, the snapshot acknowledge toggle and its value held through a ring reset, read in clk_ring through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snapshot_request*", "u_regs.restart_toggle*", "u_regs.period_toggle*",
        "u_clock_reset.u_ring_reset.stage2*"]
reason = "snapshot request, lock restart and marker period toggles and the ring's reset state, into clk_line and clk_q through two-stage synchronizers"

# words qualified by a synchronized toggle
[[crossing]]
scheme = "qualified"
from = ["u_counters.*copy*"]
reason = "counter snapshot, which changes in clk_line only at a copy that answers a request and keeps its value through a datapath reset; reads in clk_ring take it only while the ring end holds it valid, which the synchronized acknowledge (or the synchronized held acknowledge for a copy kept through a ring reset) sets, and the SNAPSHOT write that sends the next request, a ring reset and the synchronized datapath reset clear"

[[crossing]]
scheme = "qualified"
from = ["u_regs.period_setting*"]
reason = "marker period from the ring, taken into its clk_q copy two clk_q cycles after the write's toggle reaches the first synchronizer stage, 5.3 to 10.5 ns after the write, and static from the write until the next write at least 12 ns after it"

# the marker period in use, read back over the ring
[[crossing]]
scheme = "static"
from = ["u_regs.am_period*"]
to = ["u_ring_node.read_latch*"]
reason = "the period in use changes at a lock restart 5.3 to 10.5 ns after the clk_ring edge that takes the CONTROL write, and in a datapath reset 7.9 to 13.2 ns after the edge that takes an AM_PERIOD write, so between the reads of the request right behind (latched 4 ns after that edge) and the next (16 ns); a ring reset changes it only while the node serves no read; at the start of a datapath reset it can change, and software does not read AM_PERIOD then if it has written AM_PERIOD since the last restart (interface specification, Configuration)"

