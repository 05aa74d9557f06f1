# Bad inputs for the top floorplan checks, from the top database:
# widths moves u_ch1 down to leave a 45 um channel under u_ch0,
# placement turns u_ch2 to R0 so that its pins face away from the bend
read_db $::env(CHANNEL_WIDTHS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upper [$block findInst u_ch0]
set lower [$block findInst u_ch1]
set turned [$block findInst u_ch2]

switch $::env(CHANNEL_BAD) {
    widths {
        lassign [$lower getLocation] x y
        set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
        $lower setPlacementStatus PLACED
        $lower setLocation $x [expr {$y - (round(45.0 * $dbu) - $gap)}]
        $lower setPlacementStatus FIRM
    }
    placement {
        set x0 [[$turned getBBox] xMin]
        $turned setPlacementStatus PLACED
        $turned setOrient R0
        lassign [$turned getLocation] x y
        $turned setLocation [expr {$x + $x0 - [[$turned getBBox] xMin]}] $y
        $turned setPlacementStatus FIRM
    }
}
write_db $::env(CHANNEL_BAD_ODB)
