# DSCP CS1 patch of release 1.1's top

set base $::env(ECO_BASE_TOP)
set results $::env(FLOW_RESULTS)
set work $results/eco
file mkdir $work
read_db $base/final.odb
set block [ord::get_db_block]

# Edit helpers
# Each edit names the instance and pin as the spare list and the netlist give them. Spare cells and their tie
# nets are do-not-touch, which the database enforces, so a used spare and the tie net that it leaves are
# freed for the one edit and held again after it.
set touched_nets {}
set used_spares {}
set edits {connect 0 disconnect 0 retie 0}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

proc note_net {net} {
    if {[$net getName] ni $::touched_nets} { lappend ::touched_nets [$net getName] }
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "patch: net $name exists already" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    note_net $net
    return $net
}

# Move one pin onto a net
# The pin leaves its old net, a tie net for a spare input or a base net for a flop's D pin, and joins the
# given one. A spare's pin must still be on its cluster's tie.
proc move_pin {inst_name pin net {kind connect}} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    set spare [string match spare_* $inst_name]
    if {$spare} {
        if {$old eq "NULL" || ![regexp {^spare_[a-z]+_\d+_tie(lo|hi)_\d+_net$} [$old getName]]} {
            error "patch: $inst_name/$pin is not on a tie net"
        }
        if {$inst_name ni $::used_spares} { lappend ::used_spares $inst_name }
        $inst setDoNotTouch 0
        $old setDoNotTouch 0
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        note_net $old
    }
    $iterm connect $net
    $net setDoNotTouch $held
    note_net $net
    if {$kind eq "retie"} {
        dict incr ::edits retie
    } else {
        if {$old ne "NULL"} { dict incr ::edits disconnect }
        dict incr ::edits connect
    }
    if {$spare} {
        $inst setDoNotTouch 1
        $old setDoNotTouch 1
    }
}

# Take a spare's output onto a new net
proc drive {inst_name pin net_name} {
    set net [new_net $net_name]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { error "patch: $inst_name/$pin drives [[$iterm getNet] getName] already" }
    [find_inst $inst_name] setDoNotTouch 0
    $iterm connect $net
    [find_inst $inst_name] setDoNotTouch 1
    dict incr ::edits connect
    if {$inst_name ni $::used_spares} { lappend ::used_spares $inst_name }
    return $net
}

# Tie a spare's input high
# The pin leaves its cluster's tie-low net for the cluster's tie-high net.
proc retie_high {inst_name pin} {
    regexp {^(spare_[a-z]+_\d+)_} $inst_name -> cluster
    move_pin $inst_name $pin [find_net ${cluster}_tiehi_0_net] retie
}

# Base nets
# u5 to u16 carry bits 5 to 16 of the folded sum as release 1.1 computes it, read on the D pins of
# base_fold_q. The DSCP bit uses the load enable of the FIFO word, the base's net for word_q == 1 and the
# old D of fifo_wr_data[61].
proc d_net {flop} {
    set net [[[find_inst $flop] findITerm D] getNet]
    if {$net eq "NULL"} { error "patch: $flop/D is open" }
    return $net
}
foreach bit {5 6 7 8 9 10 11 12 13 14 15 16} {
    set fold_flop($bit) "u_packetizer.base_fold_q\\\[$bit\\\]\$_DFF_P_"
    set u($bit) [d_net $fold_flop($bit)]
}
set dscp_flop "u_packetizer.fifo_wr_data\\\[61\\\]\$_DFFE_PP_"
set dscp_old [d_net $dscp_flop]
set emit [find_net u_packetizer._0985_]
set word1 [find_net u_packetizer._0959_]

# Check the base nets
# The names come from release 1.1's netlist. Their drivers are checked here, and the equivalence check
# proves the patched function.
foreach {net master} [list $emit sg13g2_inv_1 $word1 sg13g2_and2_1 $dscp_old sg13g2_inv_1] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || [$driver getName] ne $master} { error "patch: [$net getName] is not driven by a $master" }
}

# Lookahead in east_7
# carry8 = u5.u6.u7 and carry11 = carry8.u8.u9.u10, from the base's drivers of the folded sum
set n56 [drive spare_east_7_nand2_0 Y eco_fold_n56]
move_pin spare_east_7_nand2_0 A $u(5)                ;# n56 = !(u5.u6)
move_pin spare_east_7_nand2_0 B $u(6)
set i7 [drive spare_east_7_inv_0 Y eco_fold_i7]
move_pin spare_east_7_inv_0 A $u(7)                  ;# i7 = !u7
set carry8 [drive spare_east_7_nor2_0 Y eco_fold_carry8]
move_pin spare_east_7_nor2_0 A $n56                  ;# carry8 = !(n56 + i7) = u5.u6.u7
move_pin spare_east_7_nor2_0 B $i7
set n89 [drive spare_east_7_nand2_1 Y eco_fold_n89]
move_pin spare_east_7_nand2_1 A $u(8)                ;# n89 = !(u8.u9)
move_pin spare_east_7_nand2_1 B $u(9)
set i10 [drive spare_east_7_inv_1 Y eco_fold_i10]
move_pin spare_east_7_inv_1 A $u(10)                 ;# i10 = !u10
set g8 [drive spare_east_7_nor2_1 Y eco_fold_g8]
move_pin spare_east_7_nor2_1 A $n89                  ;# g8 = u8.u9.u10
move_pin spare_east_7_nor2_1 B $i10
set carry11 [drive spare_east_7_mux2_0 X eco_fold_carry11]
move_pin spare_east_7_mux2_0 A1 $g8                  ;# carry11 = carry8 ? g8 : 0, A0 stays tied low
move_pin spare_east_7_mux2_0 S $carry8

# Bit 6 in east_7
set o(6) [drive spare_east_7_xor2_0 X eco_fold_o6]
move_pin spare_east_7_xor2_0 A $u(6)                 ;# o6 = u6 ^ u5
move_pin spare_east_7_xor2_0 B $u(5)

# Bit 7 in east_7
# The AOI21 with B1 left tied low is a NAND2, and with the OAI21 it makes an XNOR.
set n7 [drive spare_east_7_aoi21_0 Y eco_fold_n7]
move_pin spare_east_7_aoi21_0 A1 $u(7)               ;# n7 = !(u7.n56), B1 stays tied low
move_pin spare_east_7_aoi21_0 A2 $n56
set o(7) [drive spare_east_7_oai21_0 Y eco_fold_o7]
move_pin spare_east_7_oai21_0 A1 $u(7)               ;# o7 = !((u7 + n56).n7) = u7 ^ u5.u6
move_pin spare_east_7_oai21_0 A2 $n56
move_pin spare_east_7_oai21_0 B1 $n7

# Bit 5 in east_8
# A spare buffer in east_7 takes u5 on to east_8, so that the base's driver of u5 loads only east_7.
set u5_far [drive spare_east_7_buf_0 X eco_fold_u5_far]
move_pin spare_east_7_buf_0 A $u(5)                  ;# u5_far = u5
set o(5) [drive spare_east_8_inv_0 Y eco_fold_o5]
move_pin spare_east_8_inv_0 A $u5_far                ;# o5 = !u5

# Bits 8 to 10 in east_8, carry in carry8
set o(8) [drive spare_east_8_xor2_0 X eco_fold_o8]
move_pin spare_east_8_xor2_0 A $u(8)                 ;# o8 = u8 ^ carry8
move_pin spare_east_8_xor2_0 B $carry8
set b8n1 [drive spare_east_8_nand2_0 Y eco_fold_b8n1]
move_pin spare_east_8_nand2_0 A $u(8)                ;# b8n1 = !(u8.carry8)
move_pin spare_east_8_nand2_0 B $carry8
set b8n2 [drive spare_east_8_nand2_1 Y eco_fold_b8n2]
move_pin spare_east_8_nand2_1 A $u(9)                ;# b8n2 = !(u9.b8n1)
move_pin spare_east_8_nand2_1 B $b8n1
set o(9) [drive spare_east_8_oai21_0 Y eco_fold_o9]
move_pin spare_east_8_oai21_0 A1 $u(9)               ;# o9 = !((u9 + b8n1).b8n2) = u9 ^ u8.carry8
move_pin spare_east_8_oai21_0 A2 $b8n1
move_pin spare_east_8_oai21_0 B1 $b8n2
set b8i9 [drive spare_east_8_inv_1 Y eco_fold_b8i9]
move_pin spare_east_8_inv_1 A $u(9)                  ;# b8i9 = !u9
set b8p2 [drive spare_east_8_nor2_0 Y eco_fold_b8p2]
move_pin spare_east_8_nor2_0 A $b8n1                 ;# b8p2 = carry8.u8.u9
move_pin spare_east_8_nor2_0 B $b8i9
set b8r [drive spare_east_8_nor2_1 Y eco_fold_b8r]
move_pin spare_east_8_nor2_1 A $u(10)                ;# b8r = !(u10 + b8p2)
move_pin spare_east_8_nor2_1 B $b8p2
set o(10) [drive spare_east_8_aoi21_0 Y eco_fold_o10]
move_pin spare_east_8_aoi21_0 A1 $u(10)              ;# o10 = !(u10.b8p2 + b8r) = u10 ^ b8p2
move_pin spare_east_8_aoi21_0 A2 $b8p2
move_pin spare_east_8_aoi21_0 B1 $b8r

# Bits 11 to 13 in east_5, carry in carry11, and the carry into bit 14
set o(11) [drive spare_east_5_xor2_0 X eco_fold_o11]
move_pin spare_east_5_xor2_0 A $u(11)                ;# o11 = u11 ^ carry11
move_pin spare_east_5_xor2_0 B $carry11
set b11n1 [drive spare_east_5_nand2_0 Y eco_fold_b11n1]
move_pin spare_east_5_nand2_0 A $u(11)               ;# b11n1 = !(u11.carry11)
move_pin spare_east_5_nand2_0 B $carry11
set b11n2 [drive spare_east_5_nand2_1 Y eco_fold_b11n2]
move_pin spare_east_5_nand2_1 A $u(12)               ;# b11n2 = !(u12.b11n1)
move_pin spare_east_5_nand2_1 B $b11n1
set o12_far [drive spare_east_5_oai21_0 Y eco_fold_o12_far]
move_pin spare_east_5_oai21_0 A1 $u(12)              ;# o12_far = u12 ^ u11.carry11
move_pin spare_east_5_oai21_0 A2 $b11n1
move_pin spare_east_5_oai21_0 B1 $b11n2
set b11i12 [drive spare_east_5_inv_0 Y eco_fold_b11i12]
move_pin spare_east_5_inv_0 A $u(12)                 ;# b11i12 = !u12
set b11p2 [drive spare_east_5_nor2_0 Y eco_fold_b11p2]
move_pin spare_east_5_nor2_0 A $b11n1                ;# b11p2 = carry11.u11.u12
move_pin spare_east_5_nor2_0 B $b11i12
set b11r [drive spare_east_5_nor2_1 Y eco_fold_b11r]
move_pin spare_east_5_nor2_1 A $u(13)                ;# b11r = !(u13 + b11p2)
move_pin spare_east_5_nor2_1 B $b11p2
set o(13) [drive spare_east_5_aoi21_0 Y eco_fold_o13]
move_pin spare_east_5_aoi21_0 A1 $u(13)              ;# o13 = u13 ^ b11p2
move_pin spare_east_5_aoi21_0 A2 $b11p2
move_pin spare_east_5_aoi21_0 B1 $b11r
set carry14 [drive spare_east_5_mux2_0 X eco_fold_carry14]
move_pin spare_east_5_mux2_0 A1 $u(13)               ;# carry14 = b11p2 ? u13 : 0, A0 stays tied low
move_pin spare_east_5_mux2_0 S $b11p2

# Bits 14 to 16 in east_6, carry in carry14
set o(14) [drive spare_east_6_xor2_0 X eco_fold_o14]
move_pin spare_east_6_xor2_0 A $u(14)                ;# o14 = u14 ^ carry14
move_pin spare_east_6_xor2_0 B $carry14
set b14n1 [drive spare_east_6_nand2_0 Y eco_fold_b14n1]
move_pin spare_east_6_nand2_0 A $u(14)               ;# b14n1 = !(u14.carry14)
move_pin spare_east_6_nand2_0 B $carry14
set b14n2 [drive spare_east_6_nand2_1 Y eco_fold_b14n2]
move_pin spare_east_6_nand2_1 A $u(15)               ;# b14n2 = !(u15.b14n1)
move_pin spare_east_6_nand2_1 B $b14n1
set o(15) [drive spare_east_6_oai21_0 Y eco_fold_o15]
move_pin spare_east_6_oai21_0 A1 $u(15)              ;# o15 = u15 ^ u14.carry14
move_pin spare_east_6_oai21_0 A2 $b14n1
move_pin spare_east_6_oai21_0 B1 $b14n2
set b14i15 [drive spare_east_6_inv_0 Y eco_fold_b14i15]
move_pin spare_east_6_inv_0 A $u(15)                 ;# b14i15 = !u15
set carry16 [drive spare_east_6_nor2_0 Y eco_fold_carry16]
move_pin spare_east_6_nor2_0 A $b14n1                ;# carry16 = carry14.u14.u15
move_pin spare_east_6_nor2_0 B $b14i15
# The folded sum never has bit 16 and bits 5 to 15 set together, so the OR is the XOR here
set o(16) [drive spare_east_6_mux2_0 X eco_fold_o16]
move_pin spare_east_6_mux2_0 A0 $u(16)               ;# o16 = carry16 ? 1 : u16 = u16 + carry16
retie_high spare_east_6_mux2_0 A1
move_pin spare_east_6_mux2_0 S $carry16

# Bit 12 to its flop
# A spare buffer in east_6 splits the 380 um from east_5 to the flop of bit 12.
set o(12) [drive spare_east_6_buf_0 X eco_fold_o12]
move_pin spare_east_6_buf_0 A $o12_far               ;# o12 = o12_far

# Folded sum flops take the new bits
foreach bit {5 6 7 8 9 10 11 12 13 14 15 16} {
    move_pin $fold_flop($bit) D $o($bit)             ;# base_fold_q[bit] = (folded sum + 0x20)[bit]
}

# DSCP bit in east_6
# fifo_wr_data[61] also loads a 1 at word 1 of the header, byte 15's bit 5
set dscp_n [drive spare_east_6_aoi21_0 Y eco_dscp_n]
move_pin spare_east_6_aoi21_0 A1 $emit               ;# dscp_n = !(emit.word1 + old D)
move_pin spare_east_6_aoi21_0 A2 $word1
move_pin spare_east_6_aoi21_0 B1 $dscp_old
set dscp_d [drive spare_east_6_inv_1 Y eco_dscp_d]
move_pin spare_east_6_inv_1 A $dscp_n                ;# dscp_d = old D + emit.word1
move_pin $dscp_flop D $dscp_d

# Report the patch
set tie_nets [lsearch -all -inline -regexp $touched_nets {_tie(lo|hi)_\d+_net$}]
puts "patch: [llength $used_spares] spare cells used, [llength $touched_nets] nets touched, [llength $tie_nets] of them tie nets"
puts "patch: [dict get $edits connect] connections, [dict get $edits disconnect] disconnections, [dict get $edits retie] re-ties"
set handle [open $work/touched_nets.txt w]
puts $handle [join [lsort $touched_nets] \n]
close $handle
set handle [open $work/used_spares.txt w]
puts $handle "# Spare cells that the DSCP patch uses"
puts $handle [join [lsort $used_spares] \n]
close $handle

# Save
source flow/top/route_settings.tcl
write_db $results/eco_patch.odb
write_verilog -remove_cells $fill_cells $results/eco_patch.v
puts "patch: wrote $results/eco_patch.odb and eco_patch.v"
