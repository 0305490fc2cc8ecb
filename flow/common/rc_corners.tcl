# RC corners of extracted wires

# Read each scene's parasitics
# The kit's extraction rules are nominal only. Sign-off and the flat timing take every capacitance times
# 1.12 at the slow corner and times 0.88 at the fast one, and keep it at the typical one, so each scene reads
# a copy of the nominal file scaled the same way. A scene whose name ends in fast is a fast one.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_rc_corners {spef} {
    foreach kind {slow fast} {
        set copy([set kind]) [file rootname $spef]_$kind.spef
        puts [exec python3 scripts/spef_corner.py $spef $copy($kind) [dict get $::rc_scale $kind]]
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        read_spef -corner $scene $copy([expr {[string match *fast $scene] ? "fast" : "slow"}])
    }
}
