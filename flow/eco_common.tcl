# Opaleye-CSIRX: what the steps of the engineering change share (eco.tcl, eco_route.tcl,
# eco_finish.tcl): extraction with the platform's rules, the figures (worst slacks, slew and
# clock-pin slew), and reading the design from a DEF.
proc csirx_eco_extract {name} {
    if {![info exists ::csirx_eco_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::csirx_eco_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# Register and macro clock pins whose slew at the slow corner exceeds the threshold, as a dict
# of net name to pins.
proc csirx_slow_clock_pins {threshold} {
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        if {$slew > $threshold} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $nets
}

proc csirx_eco_figures {label} {
    puts "ECO figures $label"
    report_worst_slack -max -digits 2
    report_tns -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -min -digits 2
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
    }
    set slow_pins 0
    dict for {net pins} [csirx_slow_clock_pins 55e-12] { incr slow_pins [llength $pins] }
    puts "  clock pins over 55 ps at the slow corner: $slow_pins"
    report_check_types -max_slew -max_capacitance -violators
}


# The design from a DEF, as the flow's load_design reads it from a database, with the routing
# layers and the power grid's connection rules, which a DEF does not carry (the platform's
# global-route settings and pdn.tcl).
proc csirx_eco_read_def {def sdc} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(RESULTS_DIR)/$def
    read_sdc $::env(RESULTS_DIR)/$sdc
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        source $::env(PLATFORM_DIR)/derate.tcl
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(FASTROUTE_TCL)
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set_propagated_clock [all_clocks]
}
