# Flow only, read after the functional constraints. Sign-off times the scan
# ports for hold in shift mode, which the functional constraints leave
# untimed, so the flow's hold repair takes the shift budgets here as well.
# Setup stays as the functional constraints bound it.

unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]

# Chains 0 to 3 on the link clocks, 4 to 11 on core_clk
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    if {$chain < 4} {
        set chain_clock [at_mean_arrival link${chain}_clk]
    } else {
        set chain_clock [at_mean_arrival core_clk]
    }
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
