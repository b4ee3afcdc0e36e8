# rsfec, functional mode (ps, fF)

# clk_line, from the clock unit at the notch
create_clock -name clk_line -period 658.8 [get_ports clk_line]
set_clock_uncertainty -setup 20 [get_clocks clk_line]
set_clock_uncertainty -hold 10 [get_clocks clk_line]

# clk_h and clk_q, from the divider's clock gates
# The gates pass every second and every fourth clk_line pulse, both on the edge where the
# divider count wraps, so clk_q rises with clk_h; the edges below describe that waveform.
create_generated_clock -name clk_h -source [get_ports clk_line] -edges {1 2 5} \
    [get_pins u_clock_reset.u_h_gate.u_cell/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_line] -edges {1 2 9} \
    [get_pins u_clock_reset.u_q_gate.u_cell/GCLK]
set_clock_uncertainty -setup 40 [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]
set_clock_uncertainty -setup 80 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks clk_q]

# clk_ring, from the control hub, asynchronous to the others
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# test controls
# Functional mode keeps the clock gates' test enables and the reset bypass off, and
# every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_line clk_ring}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [get_ports {sync_in rst_line_n pma_rx_data* rst_ring_n ring_in* ring_id* test_mode scan_en scan_in*}]
set_load 3.0 [get_ports pma_tx_data*]
set_load 6.0 [get_ports {ring_out* scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# PMA receive and transmit, against clk_q at the abutting gearboxes
set pma_clock [at_mean_arrival clk_q]
set_input_delay {*}$pma_clock -max 1050 [get_ports pma_rx_data*]
set_input_delay {*}$pma_clock -min 0 [get_ports pma_rx_data*]
set_output_delay {*}$pma_clock -max 1050 [get_ports pma_tx_data*]
set_output_delay {*}$pma_clock -min 0 [get_ports pma_tx_data*]

# sync pulse, launched by the clock unit with clk_line and timed at the pin
set_input_delay -clock clk_line -max 300 [get_ports sync_in]
set_input_delay -clock clk_line -min 0 [get_ports sync_in]

# register ring, from the control hub
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in* ring_id*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in* ring_id*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out*]

# scan ports, idle in this mode
# The last chain, 41, holds the ring domain's flops and the others shift on clk_line; a
# fifth of the period keeps the idle wires short and their hold checked.
set line_scan_in {}
set line_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 42} {incr chain} {
    if {$chain == 41} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend line_scan_in "scan_in\[$chain\]"
        lappend line_scan_out "scan_out\[$chain\]"
    }
}
set line_clock [at_mean_arrival clk_line]
set_input_delay {*}$line_clock -max 130 [get_ports $line_scan_in]
set_input_delay {*}$line_clock -min 0 [get_ports $line_scan_in]
set_output_delay {*}$line_clock -max 130 [get_ports $line_scan_out]
set_output_delay {*}$line_clock -min 0 [get_ports $line_scan_out]
set_input_delay {*}$ring_clock -max 800 [get_ports $ring_scan_in]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock -max 800 [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_out]

# resets, asserted asynchronously
# rst_line_n and rst_ring_n reach only the first stages of the reset synchronizers, so
# their delay is bounded to one period of the fastest clock there and hold is not checked.
set_max_delay 658.8 -ignore_clock_latency -from [get_ports rst_line_n]
set_false_path -hold -from [get_ports rst_line_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ring crossings
# Status, lock and snapshot bits cross from clk_line and clk_q into clk_ring, and the
# snapshot request, ring reset, lock restart and marker period toggles back, each through a
# two-stage synchronizer. The snapshot words and the marker period are copies taken only
# after a synchronized toggle has passed both stages. Each bound is the faster clock's
# period, so a qualified word has settled one capture cycle before it is taken, and hold
# between unrelated clocks is meaningless. No path joins clk_h and clk_ring.
set_max_delay 658.8 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_line]
set_max_delay 658.8 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_ring]
set_max_delay 2635.2 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_q]
set_max_delay 2635.2 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_line clk_q}]
set_false_path -hold -from [get_clocks {clk_line clk_q}] -to [get_clocks clk_ring]
