# Lane floorplan settings

# Views
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist}

# Outline
# Heights are in rows of 3.78 um and widths in microns. doc/flow.rst derives them.
set row_height 3.78
set edge_margin_x 1.92
set edge_margin_y 3.78
set spine_width 90
set main_rows 18
set band1_rows 27
set band2_rows 17

# Macro column
# Each macro takes a slot of 102 rows (385.56 um), so every macro starts on a row boundary.
set macro_slot_rows 102
set macro_halo_x 5.0
set macro_halo_y 3.78
set macro_orients {R0 MX R0 MX R0}

# Placement regions
# Each macro's slice is placed in the logic region that its pins face. The cells of a region are placed in
# a slab of the core from the top of one macro, or the south edge, to the top of another, or the north edge.
set macro_regions {main band1 band1 band2 band2}
set region_slabs {main {south 1} band1 {1 2} band2 {2 north}}

# Region moves
# Registers of a pattern go from the listed regions to another, with the cells that feed them alone. The
# readout FIFO of macros 3 and 4 joins the main region, near the readout pins, so its outputs meet their
# share of the cycle and the read data crosses the lane instead, with a whole cycle for it. The Im products
# go to band 2 in exchange, which keeps the spine beside macros 0 and 1 nearly free of cells. The netlist
# built for 9.091 ns ties a few of the Im sum's top bits to band 1, whose write data they carry, so the Im
# move takes them from band 1 too.
set region_moves {
    u_fifo.*     band2          main
    u_corr.im*   {main band1}   band2
}

# Back-to-back pairs
# Macros 0 and 1, and 2 and 3, face away from each other. Their Metal4 needs 0.21 um and their
# n-wells 1.8 um of space, so one row stands between the two of each pair.
set macro_pair_gap_rows 1

# Pins
set pin_pitch 1.44
set pin_layers {Metal2 Metal4}
set pin_size {0.2 1.0}

# Power grid
set rail_width 0.44
set strap4_width 2.2
set strap4_pitch 50.4
set strap4_offset 10.0
set strap5_width 2.2
set strap5_pitch 25.2
set strap5_offset 6.0

# Spare cells
# One cluster stands in each logic region and one in the spine beside each macro. Each entry gives the name,
# the west edge in microns and the first row. A cluster of 17 cells fills three rows at 40 um. The bands'
# clusters stand in their middle. That of the main region stands at its west end, clear of the port cells
# in front of the pins. The spine clusters lie against the east edge beside the middle of their macro, but
# that of macro 2 stands low, clear of the most crowded part of the global route.
set spare_cluster_width 40
set spare_clusters {
    main     30.0   4
    band1   320.0 236
    band2   320.0 462
    spine0  737.6  69
    spine1  737.6 172
    spine2  737.6 261
    spine3  737.6 405
    spine4  737.6 523
}
