# Static drop of one supply net on a placed database, to judge a grid before routing
# Run from the project root, once for VDD and once for VSS:
#   DROP_NET=VDD DROP_ODB=in.odb DROP_POWER=instances.tsv DROP_OUT=dir openroad -exit -no_init scripts/grid_drop.tcl
# DROP_POWER is the instance power table of a sign-off power run (power/instances.tsv). The
# figures are estimates: sign-off's ir check on the routed block decides.
set net $::env(DROP_NET)
set out $::env(DROP_OUT)
file mkdir $out
read_db $::env(DROP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit's sheet resistance (ohm a square) and cut resistance (ohm a cut), the values that
# sign-off's ir check takes in place of the database's
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Macro power from the specification's estimates, as the locked limits give them per instance
set macro_watts {}
set limits [open signoff/csirx.limits.toml]
foreach line [split [read $limits] \n] {
    if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set macro_watts $master [expr {$milliwatts / 1000.0}]
    }
}
close $limits

# Instance power of the workload. Cells that the table has and the database lacks (the clock
# trees, hold buffers and fill of the routed block) are made up for by scaling the standard
# cells that both have, so that the standard cells draw the table's total. Before placement
# only the macros draw current.
set table {}
set table_cells 0.0
set power [open $::env(DROP_POWER)]
gets $power
while {[gets $power line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set table $name $total
    if {![string match fakeregfile_* $master]} {
        set table_cells [expr {$table_cells + $total}]
    }
}
close $power

set found_cells 0.0
set macros {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![$inst isPlaced] || ![dict exists $table $name]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        set found_cells [expr {$found_cells + [dict get $table $name]}]
    }
}
set scale [expr {$found_cells > $table_cells / 2 ? $table_cells / $found_cells : 0}]
set applied 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![$inst isPlaced] || ![dict exists $table $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set watts [expr {[dict get $table $name] + [dict get $macro_watts $master]}]
    } else {
        set watts [expr {[dict get $table $name] * $scale}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set applied [expr {$applied + $watts}]
}
puts [format "power: %.1f mW on %d macros and the placed cells (standard cells scaled by %.3f)" \
    [expr {1000 * $applied}] [llength $macros] $scale]

set boxes [open $out/macros.txt w]
foreach inst $macros {
    set box [$inst getBBox]
    puts $boxes "[string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

# The net over its M9 pins, as the block is fed. The resistor network goes to a SPICE file for
# reading the drop per layer. write_pg_spice stops with map::at once the resistors are written,
# before the current sinks, which that reading does not need.
analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
catch {write_pg_spice -net $net $out/$net.sp}

# Worst drop per macro and over the standard cells
set macro_names [lmap inst $macros {string map {\\ {}} [$inst getName]}]
set supply [expr {$net eq "VDD" ? 0.7 : 0.0}]
set worst {}
set cells 0.0
set file [open $out/$net.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {abs($supply - $volts)}]
    set name [string map {\\ {}} $name]
    if {$name in $macro_names} {
        if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
            dict set worst $name $drop
        }
    } elseif {$drop > $cells} {
        set cells $drop
    }
}
close $file
puts [format "%s standard cells: %.2f mV, %.2f%%" $net [expr {1000 * $cells}] [expr {$cells / 0.007}]]
foreach {name drop} [lsort -stride 2 -index 1 -real -decreasing $worst] {
    puts [format "%s %-52s %.2f mV, %.2f%%" $net $name [expr {1000 * $drop}] [expr {$drop / 0.007}]]
}
