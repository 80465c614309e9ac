# Engineering change: one attempt of the detailed routing of a round's changed nets, in a
# session of its own (see csirx_eco_prepare in eco_common.tcl). ECO_ROUND and ECO_ATTEMPT name
# the round and the attempt. Without a violation the block goes to 5_4_eco_r<round>.odb; a
# violation against held nets leaves the block and those nets' names for the next attempt.
set round $::env(ECO_ROUND)
set attempt $::env(ECO_ATTEMPT)
set results $::env(RESULTS_DIR)
if {$attempt == 1} {
    read_db $results/5_4_eco_r${round}_repaired.odb
} else {
    read_db $results/5_4_eco_r${round}_try[expr {$attempt - 1}].odb
}
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set offenders [csirx_eco_attempt $block $round $attempt]
if {[llength $offenders] == 0} {
    write_db $results/5_4_eco_r$round.odb
    puts "ECO round $round: routed in attempt $attempt"
} else {
    set file [open $results/5_4_eco_r${round}_try$attempt.offenders w]
    foreach net $offenders {
        puts $file [$net getName]
    }
    close $file
    write_db $results/5_4_eco_r${round}_try$attempt.odb
    puts "ECO round $round: attempt $attempt left violations against [llength $offenders] held nets, which the next attempt routes again"
}
