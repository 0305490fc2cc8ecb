# Block abstract

set out_dir $::env(VIEW_DIR)
file mkdir $out_dir
puts "handoff_abstract: from $::env(VIEW_ODB)"

# Write the abstract
# Every routing layer that the block uses is blocked over the whole die, TopMetal1 included. The supply
# pins on TopMetal1 stay pins, and TopMetal2 is left free for the chip grid.
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $out_dir/ullapool_sst.lef
puts "handoff_abstract: wrote $out_dir/ullapool_sst.lef"
