# Top floorplan settings

# Views
set macro_masters {}
set lane_master sst_lane
set lane_count 4
set lane_chain_count 4

# Outline
# Heights are in rows of 3.78 um and widths in microns. doc/flow_top.rst derives them.
set row_height 3.78
set site_width 0.48
set edge_margin 15.0
set band_rows 56
set lane_halo_rows 4
set lane_channel 40.0

# Regions
# The band plan orders the regions, and each is sized from its synthesized cells, with every flop counted at the
# area of its scan twin. No region may start above this use.
set island_utilization_limit 0.58
set readout_row_count 8

# Clock cluster
# The regional gates sit on this row, counted from the south edge of the band.
set clock_cluster_row 4

# Spare clusters
# Each island holds one cluster in about every spare_pitch um of its width. A cluster's lowest row is
# counted from the south edge of the band, and its width fits between two TopMetal1 straps.
set spare_pitch 200.0
set spare_row 33
set spare_width 20.16

# Pins
set edge_pin_pitch 0.42
# Release 1.2's lowest west and east pin, which keeps every pin of both edges at its place.
set edge_pin_first 76.44
set edge_pin_layers {Metal3 Metal5}
set edge_pin_size {1.0 0.2}
set south_pin_pitch 1.44
set south_pin_layers {Metal2 Metal4}
set south_pin_size {0.2 1.0}
set net_chain_offset 20.0

# Power grid
# TopMetal1 straps run north over the band and the lanes, one VDD and one VSS in every strap pitch.
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.4
set strap_offset 12.6
set stack_row_step 4
