# sst_lane with the kit's density rules, run on a filled layout
include = "signoff/sst_lane.toml"

[decks]
density = true
