# Lane pin order

# Every lane pin lies on the south edge. The groups run from west to east, and a bus written
# name[msb:lsb] is placed with its msb furthest west.
set pin_groups {
    control {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] drain_start drain_bank}
    s1 {in_first in_bank in_valid in_subband[8:0] in_y[23:0] in_x[23:0]}
    clock {clk}
    readout {ro_pop ro_valid ro_data[79:0]}
    status {drain_busy scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}

# The clock pin sits at the middle of the edge, the S1 bus west of it and the readout bus east of it.
set pin_anchor clk
