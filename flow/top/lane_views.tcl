# Lane abstract views

# The lanes are hardened blocks, read as the LEF and the Liberty of each corner that flow/lane_abstract.tcl writes.
if {![info exists open_database]} {
    read_lef -library $::env(LANE_LEF)
}
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
