# Hold delay cells of a layout
#
# Counts the sg13g2_dlygate cells and the repair's hold cells of the database that HOLD_CELLS_DB names, and
# sorts each by where its output leads through combinational cells: into a macro input, or elsewhere. The
# clock trees' pads (_pad in the name) are delay cells too, and are left out.

read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]
set counts [dict create macro 0 elsewhere 0]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match sg13g2_dlygate* $master] || [regexp {^hold[0-9]+$} [$inst getName]])} continue
    if {[string match *_pad* [$inst getName]]} continue

    # Follow the output to the first macro or the registers
    set front [list $inst]
    set seen [dict create]
    set kind elsewhere
    while {[llength $front] && $kind eq "elsewhere"} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {[[$other getMaster] isBlock]} { set kind macro }
                    if {[[$other getMaster] isSequential] || [dict exists $seen $other]} continue
                    dict set seen $other 1
                    lappend next $other
                }
            }
        }
        set front $next
    }
    dict incr counts $kind
}
puts "hold_cells: [expr {[dict get $counts macro] + [dict get $counts elsewhere]}] cells,\
 [dict get $counts macro] into macro inputs, [dict get $counts elsewhere] elsewhere"
