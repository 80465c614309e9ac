# Before the clock trees: clock wires on M5, the clock sinks recorded, and the register files'
# clock pins taken off
# The platform estimates clock wires at the average signal layer's resistance; the trees are
# routed on M5 and above, so they are estimated on M5.
set_wire_rc -clock -layer M5

# Large clock gates cloned
# A gate with a few thousand registers (the engine's pipeline gate has 3,490) gets a deep tree
# of its own below it, and the tree builder then delays every other branch to match it: in
# run 13 the free registers sat 12 buffers deep and clk_core reached its registers 312 to 491 ps
# after the pin. Each gate with more than 200 sinks is split into groups of about 150 nearby
# sinks, each driven by its own copy of the gate placed in the middle of its group, so that
# each gated branch is local to its registers and as shallow as a free one.
# Centre of each group of sinks {iterm x y}
proc csirx_centres {members} {
    set centres {}
    foreach group_sinks $members {
        set sx 0
        set sy 0
        foreach sink $group_sinks {
            set sx [expr {$sx + [lindex $sink 1]}]
            set sy [expr {$sy + [lindex $sink 2]}]
        }
        set size [expr {max(1, [llength $group_sinks])}]
        lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
    }
    return $centres
}

set block [ord::get_db_block]
set clone_limit 200
set clone_group 150
set cloned 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set count [llength $sinks]
    if {$count <= $clone_limit} {
        continue
    }
    set groups [expr {int(ceil(double($count) / $clone_group))}]

    # k-means on the sinks' places, started from sinks spread along x
    set sorted [lsort -integer -index 1 $sinks]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        set sink [lindex $sorted [expr {int(($group + 0.5) * $count / $groups)}]]
        lappend centres [lrange $sink 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $groups {}]
        foreach sink $sinks {
            lassign $sink iterm x y
            set best 0
            set best_distance -1
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset members $best [linsert [lindex $members $best] end $sink]
        }
        set centres [csirx_centres $members]
    }

    # Groups of equal size, so that the copies' trees are alike: each sink goes to the nearest
    # centre that still has room, taking the closest pairs first.
    set room [expr {int(ceil(1.1 * $count / $groups))}]
    set pairs {}
    set sink_index 0
    foreach sink $sinks {
        lassign $sink iterm x y
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $sink_index $index]
            incr index
        }
        incr sink_index
    }
    set members [lrepeat $groups {}]
    set taken [lrepeat $count 0]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance sink_index index
        if {[lindex $taken $sink_index] || [llength [lindex $members $index]] >= $room} {
            continue
        }
        lset taken $sink_index 1
        lset members $index [linsert [lindex $members $index] end [lindex $sinks $sink_index]]
    }
    set centres [csirx_centres $members]

    # the first group stays on the gate, each other group gets a copy
    set index 0
    foreach group_sinks $members centre $centres {
        if {[llength $group_sinks] == 0} {
            incr index
            continue
        }
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            [$copy findITerm GCLK] connect $net
            foreach sink $group_sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr cloned
        }
        lassign $centre cx cy
        $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    utl::info FLW 957 "[$gate getName]: $count sinks in $groups groups"
}
utl::info FLW 958 "Added $cloned clock-gate copies"

# Clock gates with more than 32 sinks are upsized from the synthesized ICGx1, which is slow to
# drive the first buffer of its tree.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set upsized 0
foreach gate [$block getInsts] {
    if {![string match ICGx1_* [[$gate getMaster] getName]]} {
        continue
    }
    if {[llength [[[$gate findITerm GCLK] getNet] getITerms]] > 33} {
        $gate swapMaster $gate_master
        incr upsized
    }
}
utl::info FLW 959 "Upsized $upsized clock gates to ICGx3"
detailed_placement
check_placement

# Every clock pin of a flop, clock gate or register file is recorded with its clock net, and
# each clock net with the flops on it, so that cts_post.tcl can find a leaf of the same tree
# for any pin that is off the tree after it.
set ::csirx_clock_sinks {}
set ::csirx_net_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
        set pins {CLK}
    } elseif {[string match fakeregfile_* $master]} {
        set pins {wclk rclk}
    } else {
        continue
    }
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 950 "cts_pre.tcl: [$inst getName]/$pin has no clock before the tree"
        }
        lappend ::csirx_clock_sinks [list $inst $pin [$net getName]]
        if {[string match SDF* $master]} {
            dict lappend ::csirx_net_flops [$net getName] $inst
        }
    }
}

# The tree builder would give the 22 register files a macro tree of their own, clocked well
# ahead of the flops that read and write them. Their clock pins come off the clock nets here,
# and cts_post.tcl hangs each pin on the leaf net of the nearest flop that shared its clock
# net once the register trees are built.
set taken 0
foreach entry $::csirx_clock_sinks {
    lassign $entry inst pin net_name
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $::csirx_net_flops $net_name]} {
        utl::error FLW 951 "cts_pre.tcl: [$inst getName]/$pin shares its clock net with no flop"
    }
    [$inst findITerm $pin] disconnect
    incr taken
}
utl::info FLW 952 "Recorded [llength $::csirx_clock_sinks] clock pins; took $taken register-file clock pins off the clock nets"
