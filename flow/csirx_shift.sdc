# Opaleye-CSIRX scan shift mode, every clock at 200 MHz (ps, fF)
source /opt/signoff/sdc.tcl

set byte_ports {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
foreach n $byte_ports {
    create_clock -name p${n}_byte_clk -period 5000 [get_ports p${n}_byte_clk]
}
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The tester holds both high while it shifts: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Sensor ports
foreach n $byte_ports {
    set outside [at_mean_arrival p${n}_byte_clk]
    set ppi [get_ports p${n}_rx_*]
    set_input_delay {*}$outside -max 2000 $ppi
    set_input_delay {*}$outside -min 0 $ppi
}

# Output stream
set outside [at_mean_arrival clk_core]
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 2000 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 2000 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Register port
set outside [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $reg_in
set_input_delay {*}$outside -min 0 $reg_in
set_output_delay {*}$outside -max 2000 $reg_out
set_output_delay {*}$outside -min 0 $reg_out

# Scan chains, each on its own clock
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 2000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

foreach n $byte_ports {
    set chain [expr {16 + $n}]
    set outside [at_mean_arrival p${n}_byte_clk]
    set_input_delay {*}$outside -max 2000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 2000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in[24]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[24]]
set_output_delay {*}$outside -max 2000 [get_ports scan_out[24]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[24]]

# Resets
# Asserted asynchronously and reaching only the reset synchronizers, whose outputs scan_mode
# overrides here. Each gets one period for recovery and no removal check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n reg_rst_n p*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n p*_rst_n}]

# Crossings
# The clocks stay asynchronous in shift. Chains never mix clocks, so the crossings are the
# functional ones, each bounded by one period with no hold check.
foreach n $byte_ports {
    set byte_clock [get_clocks p${n}_byte_clk]
    set_max_delay -ignore_clock_latency 5000 -from $byte_clock -to [get_clocks clk_core]
    set_false_path -hold -from $byte_clock -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to $byte_clock
    set_false_path -hold -from [get_clocks clk_core] -to $byte_clock
    set_max_delay -ignore_clock_latency 5000 -from [get_clocks reg_clk] -to $byte_clock
    set_false_path -hold -from [get_clocks reg_clk] -to $byte_clock
    set_max_delay -ignore_clock_latency 5000 -from $byte_clock -to [get_clocks reg_clk]
    set_false_path -hold -from $byte_clock -to [get_clocks reg_clk]
}
set_max_delay -ignore_clock_latency 5000 -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]
