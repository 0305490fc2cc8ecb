# Kit views

set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Timing views
# Setup is judged at the slow corner and hold at the fast one, so both stay loaded in every stage.
define_corners slow fast
read_liberty -corner slow $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Block views
# A level's own blocks give block_libs as pairs of corner and file, and block_lefs.
if {[info exists block_libs]} {
    foreach {corner lib} $block_libs { read_liberty -corner $corner $lib }
}

# Physical views
# The technology and cell LEFs are the flow platform's, which sign-off reads too. The kit's
# own technology LEF names its via rules differently, so a DEF written with it cannot be read there.
# A stage that opens a database takes the LEF from it.
if {![info exists open_database]} {
    read_lef -tech $platform_dir/lef/sg13g2_tech.lef
    read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef -library $sram_dir/lef/$master.lef
    }
    if {[info exists block_lefs]} {
        foreach lef $block_lefs { read_lef -library $lef }
    }
} else {
    read_db $open_database
}
