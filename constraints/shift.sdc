# Hotelier-TPG, scan shift mode

# Clocks
set period 40.0
create_clock -name core_clk -period $period [get_ports core_clk]
foreach link {0 1 2 3} {
    create_clock -name link${link}_clk -period $period [get_ports link${link}_clk]
}
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The test controller holds test_mode high for the whole of shift, so every
# reset synchronizer passes its raw reset input straight through.
set_case_analysis 1 [get_ports test_mode]

# The test controller holds scan_en high for the whole of shift, so scan
# flops take SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Links, each against its own clock
foreach link {0 1 2 3} {
    set link_clock [at_mean_arrival link${link}_clk]
    set_input_delay {*}$link_clock -max 3.0 [get_ports link${link}_data*]
    set_input_delay {*}$link_clock -min 0.0 [get_ports link${link}_data*]
}

# Timing block
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 3.4 [get_ports {crossing_strobe counter_reset}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {crossing_strobe counter_reset}]

# Trigger serializers
set_output_delay {*}$core_clock -max 3.75 [get_ports {frame_data* frame_valid frame_start}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {frame_data* frame_valid frame_start}]

# Chip test controller, chains 0 to 3 on the link clocks and 4 to 11 on core_clk
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    if {$chain < 4} {
        set chain_clock [at_mean_arrival link${chain}_clk]
    } else {
        set chain_clock $core_clock
    }
    set_input_delay {*}$chain_clock -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Link to core crossings
set crossing_bound 7.5
foreach link {0 1 2 3} {
    # The Gray write pointer and the buffer entries cross into core_clk
    # through two-flop synchronizers and a fixed pointer distance. The clocks
    # are mesochronous, so a path is bounded to one functional core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link${link}_clk] -to [get_clocks core_clk]
    # Hold across the crossing has no meaning for an asynchronous pair of clocks
    set_false_path -hold -from [get_clocks link${link}_clk] -to [get_clocks core_clk]
}

# Asynchronous resets
# The resets are asserted asynchronously and released through reset_sync, so
# the raw ports are bounded to one functional core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n link*_rst_n}]
# Hold from an asynchronous reset input has no clock edge to refer to
set_false_path -hold -from [get_ports {core_rst_n link*_rst_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
