# Corners, libraries and parasitics of a view session, as the make fragment names them

proc read_corner_libraries {} {
    define_corners {*}$::env(VIEWS_CORNERS)
    foreach corner $::env(VIEWS_CORNERS) {
        foreach library $::env(VIEWS_LIBS_$corner) {
            read_liberty -corner $corner $library
        }
    }
}

# Each corner's extraction
# Parasitics read under a name (read_spef -name) are left out of delay
# calculation, so timing sessions read them unnamed.
proc read_corner_parasitics {} {
    foreach corner $::env(VIEWS_CORNERS) {
        read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
    }
}

proc views_fail {message} {
    puts "VIEWS FAIL $message"
    exit 1
}
