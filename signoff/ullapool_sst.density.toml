# ullapool_sst with the kit's density rules, run on a filled layout
include = "signoff/ullapool_sst.toml"

[decks]
density = true
