# Reserved M7 tracks: index 0 mod 3 of the M7 grid, counted from the die origin
# Each gets a routing obstruction one wire wide over the whole die, so neither our signal
# routes nor the power grid can use it, and a wire on a neighbouring track still meets spacing.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]

set index 0
set reserved 0
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % 3 == 0} {
        odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
        incr reserved
    }
    incr index
}
utl::info FLW 931 "Reserved $reserved of $index M7 tracks"
