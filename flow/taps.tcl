# Well taps and end caps
# Rows stop 1.08 um from a macro's sides (its halo) and 0.54 um above and below it. The kit's
# tap doubles as the end cap, so every row segment starts and ends with a tap, and taps stand
# 25 um apart in between. The check below holds every row to the sign-off rule.
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 1.08 -halo_width_y 0.54

# Every site of every row within 25 um of a tap in the same row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {25 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
    set last [expr {[$box xMin] - $reach}]
    set gap 0
    foreach x $xs {
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set gap [expr {max($gap, $x - $last)}]
        set last $x
    }
    if {$gap > 2 * $reach || [$box xMax] - $last > $reach} {
        incr bare
    }
}
if {$bare > 0} {
    utl::error FLW 951 "taps.tcl: $bare rows have sites over 25 um from a tap"
}
