# Lane routing settings

# Global route
# The layers and their adjustments are those of placement in place_settings.tcl, so the route meets the
# congestion that placement was judged by.
set route_congestion_iterations 100
set pin_edge_clearance 1.0

# Repair on the routes
# The margin on slew and load limits is in percent of each limit.
set route_setup_margin 0.2
set route_hold_margin 0.1
set route_limit_margin 20

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# Fill
# Plain fill only, because the kit's decap cells break rule M1.b next to routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed route
set route_threads 8
set route_iterations 64

# Repair on extracted wires
set eco_setup_margin 0.15
set eco_hold_margin 0.05
set eco_rounds 2
