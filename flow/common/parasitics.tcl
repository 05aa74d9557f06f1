# Extracted parasitics read at each corner with its own wire capacitance
# Sign-off reads the extraction with the capacitance unit scaled by corner
# (SPEF_CAP_SCALE), so the copies here differ from the file in that line only.
proc read_corner_spef {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "read_corner_spef: $spef has no C_UNIT of 1 PF"
    }
    foreach corner $::env(CORNERS) {
        if {![dict exists $::env(SPEF_CAP_SCALE) $corner]} {
            error "read_corner_spef: no capacitance scale for corner $corner"
        }
        set scaled [file rootname $spef]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::env(SPEF_CAP_SCALE) $corner] PF"]
        close $file
        read_spef -corner $corner $scaled
    }
}
