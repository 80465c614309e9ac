# Scan stitching by location, after global placement
# Chains never mix clocks: scan_in[0] to [15] and scan_out[0] to [15] carry the 16 chains of
# clk_core, [16 + n] the chain of pn_byte_clk, and [24] the chain of reg_clk. Each flop's
# clock is traced from its CLK pin back through clock gates to the clock port.
#
# clk_core's flops are cut by height into 16 bands of equal count, chain 0 at the top like
# the pins. Each chain, and each port or register chain, runs as a snake: its flops are cut by
# height into strips, which are walked east and west in turn, so that a chain with an even
# number of strips starts and ends on the west side, where its scan pins are.
#
# ASAP7's scan flops have only QN, so each flop's SI takes the QN of the flop before it, and a
# chain inverts once a flop. A synchronizer's first stage never ends a chain. Falling-edge
# flops, if any, lead their chain. The last flop drives its scan_out through a new buffer,
# in place of the tie cell that held the port low. The chains are written to
# $RESULTS_DIR/scan_chains.txt, one line a chain: index, clock, length, then the flops in
# shift order, which the flush simulation reads.

namespace eval csirx_scan {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable roots {}
}

# Clock port behind a clock net, through clock gates, buffers and inverters
proc csirx_scan::clock_root {net} {
    variable roots
    set name [$net getName]
    if {[dict exists $roots $name]} {
        return [dict get $roots $name]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 941 "scan_stitch.tcl: clock net $name has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$driver findITerm CLK] getNet]]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set root [clock_root [[$driver findITerm A] getNet]]
        } else {
            utl::error FLW 942 "scan_stitch.tcl: clock net $name is driven by $master"
        }
    }
    dict set roots $name $root
    return $root
}

# Flops in snake order over the given number of strips; each item is {inst x y}
proc csirx_scan::snake {items strips} {
    set sorted [lsort -real -index 2 $items]
    set count [llength $sorted]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set row [lrange $sorted $first $last]
        if {$strip % 2 == 0} {
            set row [lsort -real -increasing -index 1 $row]
        } else {
            set row [lsort -real -decreasing -index 1 $row]
        }
        lappend order {*}$row
    }
    return $order
}

# Cut items by height into equal bands, the highest first
proc csirx_scan::bands {items count} {
    set sorted [lsort -real -decreasing -index 2 $items]
    set total [llength $sorted]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        lappend result [lrange $sorted [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    }
    return $result
}

# Whole chain order: falling-edge flops first, no synchronizer first stage last
proc csirx_scan::chain_order {items strips} {
    set falling {}
    set rising {}
    foreach item $items {
        if {[string match SDFL* [[[lindex $item 0] getMaster] getName]]} {
            lappend falling $item
        } else {
            lappend rising $item
        }
    }
    set order [concat [snake $falling 2] [snake $rising $strips]]
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
        set name [[lindex $order $k 0] getName]
        # every csirx_sync names its first stage meta; the pattern of runs 13 to 26 looked
        # only at instances named *_sync and let u_regs/u_core_cfg_request/meta end chain 5
        # of run 26, which sign-off's crossings check refused (run 28)
        if {![regexp {/meta(\\\[[0-9]+\\\])?\$} $name]} {
            break
        }
    }
    if {$k < 0} {
        utl::error FLW 943 "scan_stitch.tcl: a chain holds only synchronizer first stages"
    }
    set tail [lindex $order $k]
    set order [lreplace $order $k $k]
    lappend order $tail
    return $order
}

proc csirx_scan::stitch {} {
    variable block
    variable db

    # Flops by clock
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        dict lappend by_clock $clock [list $inst $x $y]
    }

    # Chains by index
    set chains {}
    set core_bands [bands [dict get $by_clock clk_core] 16]
    for {set chain 0} {$chain < 16} {incr chain} {
        dict set chains $chain [list clk_core [chain_order [lindex $core_bands $chain] 2]]
    }
    for {set port 0} {$port < 8} {incr port} {
        set items [dict get $by_clock p${port}_byte_clk]
        set strips [expr {max(2, 2 * round([llength $items] / 120.0))}]
        dict set chains [expr {16 + $port}] [list p${port}_byte_clk [chain_order $items $strips]]
    }
    set items [dict get $by_clock reg_clk]
    set strips [expr {max(2, 2 * round([llength $items] / 120.0))}]
    dict set chains 24 [list reg_clk [chain_order $items $strips]]

    set placed 0
    dict for {clock items} $by_clock {
        incr placed [llength $items]
    }
    set stitched 0
    dict for {chain entry} $chains {
        incr stitched [llength [lindex $entry 1]]
    }
    if {$placed != $stitched || [dict size $by_clock] != 10} {
        utl::error FLW 944 "scan_stitch.tcl: $placed scan flops on [dict size $by_clock] clocks, $stitched on chains"
    }

    # Connections
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    dict for {chain entry} $chains {
        lassign $entry clock items
        # The head is fed through a buffer at the port, like every other input. The stock port
        # buffering runs before the chains exist.
        set in_port [$block findBTerm scan_in\[$chain\]]
        set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
        [$in_buffer findITerm A] connect [$in_port getNet]
        set previous [odb::dbNet_create $block scan_in_buffered_$chain]
        [$in_buffer findITerm Y] connect $previous
        set port_box [$in_port getBBox]
        set core [$block getCoreArea]
        set port_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - 1000)}]
        set port_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 1000)}]
        $in_buffer setLocation $port_x $port_y
        $in_buffer setPlacementStatus PLACED
        set names {}
        foreach item $items {
            set inst [lindex $item 0]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            lappend names [$inst getName]
        }

        # The tail drives scan_out through a buffer placed at the last flop.
        set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set last_box [[lindex $items end 0] getBBox]
        $buffer setLocation [$last_box xMin] [$last_box yMin]
        $buffer setPlacementStatus PLACED

        puts $report "$chain $clock [llength $names] [join $names { }]"
        utl::info FLW 945 "Chain $chain on $clock: [llength $names] flops"
    }
    close $report
    utl::info FLW 946 "Stitched $stitched scan flops into [dict size $chains] chains"
}

csirx_scan::stitch
