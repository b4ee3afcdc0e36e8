# rsfec, scan shift mode (ps, fF)

# shift clocks from the tester
# In test mode the divided-clock gates pass every clk_line pulse to the clk_h and clk_q
# branches, so the block has two shift clocks, clk_line and clk_ring.
create_clock -name clk_line -period 10000 [get_ports clk_line]
set_clock_uncertainty -setup 20 [get_clocks clk_line]
set_clock_uncertainty -hold 10 [get_clocks clk_line]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# test controls
# Shift mode selects the test clocks, bypasses the reset synchronizers and holds every scan
# flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# ports against the shift clock of their domain
# Chain 41, the last, holds the ring domain's flops; every other chain shifts on clk_line.
set line_inputs [get_ports {sync_in rst_line_n pma_rx_data* test_mode scan_en}]
set line_outputs [get_ports pma_tx_data*]
set ring_inputs [get_ports {rst_ring_n ring_in* ring_id*}]
set ring_outputs [get_ports ring_out*]
for {set chain 0} {$chain < 42} {incr chain} {
    if {$chain == 41} {
        lappend ring_inputs [get_ports "scan_in\[$chain\]"]
        lappend ring_outputs [get_ports "scan_out\[$chain\]"]
    } else {
        lappend line_inputs [get_ports "scan_in\[$chain\]"]
        lappend line_outputs [get_ports "scan_out\[$chain\]"]
    }
}

set line_clock [at_mean_arrival clk_line]
set_input_delay {*}$line_clock -max 2000 $line_inputs
set_input_delay {*}$line_clock -min 0 $line_inputs
set_output_delay {*}$line_clock -max 2000 $line_outputs
set_output_delay {*}$line_clock -min 0 $line_outputs

set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ring reset
# In shift mode rst_ring_n passes the test bypass and reaches the clk_line registers that
# take the ring's reset state; the tester holds it for whole shift cycles, so it is bounded
# by one shift period rather than by the ring crossing's tenth.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]

# line reset into the ring domain
# Likewise rst_line_n passes the test bypass to the ring domain's datapath reset
# synchronizer, and the tester holds it for whole shift cycles, so that crossing is bounded
# by one shift period too.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_line_n] -to [get_clocks clk_ring]

# ring crossings
# The tester's two shift clocks stay unrelated inside the chip, and the functional paths
# between them carry only synchronized or qualified bits, so each direction is bounded to a
# tenth of the shift period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_line]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_ring]
# no hold check from the ring's shift clock, which has no common edge with clk_line
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_line]
# no hold check into the ring's shift clock, for the same reason
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_ring]
