# Opaleye-CSIRX functional mode (ps, fF)
source /opt/signoff/sdc.tcl

set byte_ports {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name clk_core -period 889 [get_ports clk_core]
foreach n $byte_ports {
    create_clock -name p${n}_byte_clk -period 3200 [get_ports p${n}_byte_clk]
}
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 96 [get_clocks p*_byte_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both are tied low in functional use, so shift and reset bypass paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Sensor ports, timed from the byte clock at the pin
foreach n $byte_ports {
    set ppi [get_ports p${n}_rx_*]
    set_input_delay -clock p${n}_byte_clk -max 1280 $ppi
    set_input_delay -clock p${n}_byte_clk -min 0 $ppi
}

# Output stream
set outside [at_mean_arrival clk_core]
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 445 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 490 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Register port
set outside [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $reg_in
set_input_delay {*}$outside -min 0 $reg_in
set_output_delay {*}$outside -max 2000 $reg_out
set_output_delay {*}$outside -min 0 $reg_out

# Scan ports, 40% of each chain's clock
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 356 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 356 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

foreach n $byte_ports {
    set chain [expr {16 + $n}]
    set outside [at_mean_arrival p${n}_byte_clk]
    set_input_delay {*}$outside -max 1280 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 1280 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in[24]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[24]]
set_output_delay {*}$outside -max 2000 [get_ports scan_out[24]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[24]]

# Resets
# Each reset is asserted asynchronously and reaches only reset synchronizers. It is bounded by the
# shortest period among the clocks of the synchronizers it reaches (a port reset and core_rst_n
# reach both the byte and the core side) and has no removal check, because release is synchronized.
set_max_delay -ignore_clock_latency 889 -from [get_ports {core_rst_n p*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n p*_rst_n}]
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings
# The clocks are asynchronous. Every crossing goes through a synchronizer or is held and
# qualified by one, so each pair is bounded by the shorter period, which keeps Gray pointer bits
# and held words within one capture cycle, and has no hold check.
foreach n $byte_ports {
    set byte_clock [get_clocks p${n}_byte_clk]
    set_max_delay -ignore_clock_latency 889 -from $byte_clock -to [get_clocks clk_core]
    set_false_path -hold -from $byte_clock -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 889 -from [get_clocks clk_core] -to $byte_clock
    set_false_path -hold -from [get_clocks clk_core] -to $byte_clock
    set_max_delay -ignore_clock_latency 3200 -from [get_clocks reg_clk] -to $byte_clock
    set_false_path -hold -from [get_clocks reg_clk] -to $byte_clock
    set_max_delay -ignore_clock_latency 3200 -from $byte_clock -to [get_clocks reg_clk]
    set_false_path -hold -from $byte_clock -to [get_clocks reg_clk]
}
set_max_delay -ignore_clock_latency 889 -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]
