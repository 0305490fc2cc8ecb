# Global density of each layer

# Read the layout in deep mode
# The kit's density deck reads it so too, and counts shapes that overlap across cells as it does.
source($input)
deep
threads(($threads || 4).to_i)

# Take the die as the kit's deck does
# The place and route boundary comes first, then the seal ring's boundary, then the layout's extent.
boundary = polygons(189, 0)
boundary = polygons(39, 4) if boundary.is_empty?
chip = boundary.is_empty? ? extent : boundary
chip_area = chip.area
puts format("layer_density: %s, %.0f um2", $input, chip_area)

# Measure drawing and fill together, without slits
puts format("layer_density: %-10s %8s %8s %12s", "Layer", "Density", "Fill", "Fill shapes")
[["Activ", 1], ["GatPoly", 5], ["Metal1", 8], ["Metal2", 10], ["Metal3", 30], ["Metal4", 50],
 ["Metal5", 67], ["TopMetal1", 126], ["TopMetal2", 134]].each do |name, layer|
  fill = polygons(layer, 22)
  material = polygons(layer, 0).join(fill)
  material = material.join(polygons(layer, 20)) if name == "Activ"
  material = material.not(polygons(layer, 24)) if name.include?("Metal")
  puts format("layer_density: %-10s %7.2f%% %7.2f%% %12d", name, 100.0 * material.area / chip_area,
              100.0 * fill.area / chip_area, fill.count)
end
