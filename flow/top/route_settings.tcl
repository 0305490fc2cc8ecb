# Top routing settings

# Global route
# The layers and their adjustments are those of placement in place_settings.tcl, so the route meets the
# congestion that placement was judged by.
set route_congestion_iterations 100

# A few tracks of overflow on single gcell edges are left to detailed routing, which clears them from the
# neighbouring edges. More than this stops the run before detailed routing.
set route_overflow_limit 10
set route_setup_margin 0.1
set route_hold_margin 0.08

# Antennas
# The lanes' abstracts carry no antenna values, so every lane input gets a diode beside its driver before
# the route, and repair adds the rest with some margin below the allowed ratios.
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# Fill
# Plain fill only, because the kit's decap cells break rule M1.b next to routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed route
# The thread count is pinned, because the router's result depends on it.
set route_threads 4
set route_iterations 64

# Repair on extracted wires
set eco_setup_margin 0.05
set eco_hold_margin 0.05
