# Functional ECO 1 on release 1.0: the patched RTL (eco/eco1_rtl.patch, applied by make to a
# copy of rtl/ in build/rsfec_eco1/rtl), its netlist, and the layout that the ECO stage
# (eco/eco1.mk) made from release 1.0's routed database. The specification's limits stand in
# the locked file, the feed points in the same generated file as release 1.0's, since the
# grid is unchanged, and the [frozen] table in a file generated from the ECO stage's
# placement report. Macros, modes, scan and crossings are release 1.0's.
include = ["signoff/rsfec_eco1.limits.toml", "signoff/rsfec.power.toml", "signoff/rsfec_eco1.frozen.toml"]
design = "eco/eco1_design.json"
# the timing audit runs single-threaded for about an hour, as for release 1.0
patience = 6

[files]
synth = "build/rsfec_eco1/synth.v"
def = "build/rsfec_eco1/6_final.def"
gds = "build/rsfec_eco1/6_final.gds"

# Targets of the change, set from the patch before the first sign-off run: the cone copy
# needs 8,732 new cells and leaves 7,227 release gates dead (eco_registers.rpt of the ECO
# stage); timing repair may add up to 1,300 buffers and resize up to 1,300 cells, and fill
# around the new cells is replaced (up to 10,000 fill cells each way, should they count).
# No start cell may move, and the rerouted nets are the new cells' and those of the
# changed pins, with their neighbours, at most 25,000.
[[goal]]
figure = "cells_added"
max = 20000.0

[[goal]]
figure = "cells_removed"
max = 18000.0

[[goal]]
figure = "cells_resized"
max = 1300.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 25000.0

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
reason = "status levels and the snapshot acknowledge toggle, read in clk_ring through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snapshot_request*", "u_regs.restart_toggle*", "u_clock_reset.u_ring_reset.stage2*"]
reason = "snapshot request and lock restart toggles and the ring's reset state, into clk_line and clk_q through two-stage synchronizers"

# words qualified by a synchronized toggle or a held reset
[[crossing]]
scheme = "qualified"
from = ["u_counters.*copy*"]
reason = "counter snapshot, held in clk_line from the copy on; reads in clk_ring take it only once the synchronized acknowledge shows the copy complete"

[[crossing]]
scheme = "qualified"
from = ["u_regs.period_setting*"]
reason = "marker period from the ring, taken in clk_q only while the datapath reset is held or on a synchronized lock restart, with the setting static since the write"

# the marker period in use, read back over the ring
[[crossing]]
scheme = "static"
from = ["u_regs.am_period*"]
to = ["u_ring_node.read_latch*"]
reason = "outside a datapath reset the period in use changes only at a lock restart, two to four clk_q cycles (5.3 to 10.5 ns) after the clk_ring edge that takes the CONTROL write, and a read right behind the restart latches it 4 ns after that edge, the next request 16 ns after it; in a datapath reset it changes one clk_q cycle after each AM_PERIOD write and when the reset starts, and software does not read AM_PERIOD in the request right behind a write of it while the datapath is in reset, nor while a datapath reset starts if it has written AM_PERIOD since the last restart (interface specification, Register map, Configuration)"

