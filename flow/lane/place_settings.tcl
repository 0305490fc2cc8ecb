# Lane placement settings

# Routing layers
# The top's TopMetal1 passes over the lanes, so a lane routes on Metal2 to Metal5 alone.
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.15}

# Global placement
set place_density 0.55

# Scan
set scan_chain_count 4
set scan_chain_limit 650
# The first stage of the synchronizer wrapper sst_sync is its register meta. The lane has none yet, but the
# rule holds if one is added.
set scan_sync_first_stages {*.meta\[*}

# Repair
set setup_margin 0.55
set hold_margin 0.1
set max_wire_length 1000
