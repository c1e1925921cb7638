# Metal spacing over a whole layout.
#
# Every gap between two edges of one metal layer, within one polygon or
# between two, is held to the least spacing that the ASAP7 design rule
# manual gives that layer (M1 to M3: 18 nm, rules M1.S.1 to M1.S.6; M4 and
# M5: 24 nm; M6 and M7: 32 nm; M8 and M9: 40 nm), whatever the lengths of
# the two edges, and measured in any direction. The manual's longer
# spacings for line ends are not checked here.
#
# The flow's deck counts a gap of M1 to M3 under 18 nm only where both
# edges are longer than 36 nm, and the sign-off command runs it on a share
# of the die's windows; this check runs on all of it.
#
#   klayout -b -r scripts/metal_space.drc -rd input=X.gds -rd report=X.lyrdb \
#       [-rd top=CELL] [-rd threads=N] [-rd required=M1,M2] [-rd list=20]
#
# The sign-off command runs it too, as an own deck ($top_cell for top,
# one report item for each place).
#
# It prints one line per layer, up to `list` places per broken layer, and
# last "METAL SPACE PASS" or "METAL SPACE FAIL ...". A layer named in
# `required` that holds no shape fails the check, since the layer map or
# the input is then not what this check was written for.

input_file = $input or raise "metal_space.drc: no input given (-rd input=FILE)"
File.exist?(input_file) or raise "metal_space.drc: #{input_file} does not exist"
report_file = $report or raise "metal_space.drc: no report given (-rd report=FILE)"
list_count = ($list || "20").to_i
required = ($required || "M1,M2,M3,M4,M5").split(",")

top_cell = $top || $top_cell
if top_cell && !top_cell.empty?
  source(input_file, top_cell)
else
  source(input_file)
end
report("metal spacing over the whole layout", report_file)
deep
threads(($threads || "1").to_i)

RULES = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
]

failed = []
RULES.each do |name, layer, space_nm|
  metal = input(layer, 0)
  shapes = metal.data.count
  if shapes == 0
    if required.include?(name)
      puts "METAL SPACE #{name}: no shape on layer #{layer}/0, which must hold some"
      failed << "#{name} empty"
    else
      puts "METAL SPACE #{name}: no shape"
    end
    next
  end
  gaps = metal.space(space_nm.nm, euclidian).flatten
  # A gap between shapes of two cells of the hierarchy can come as two
  # edge pairs with one center; places count once, in the report too.
  places = {}
  unique = RBA::EdgePairs::new
  gaps.data.each do |pair|
    box = pair.bbox
    key = [box.left + box.right, box.bottom + box.top]
    next if places.key?(key)
    places[key] = pair.distance
    unique.insert(pair)
  end
  DRC::DRCLayer::new(self, unique).output("#{name}.space", "#{name}: gap under #{space_nm} nm between two edges of any length")
  count = places.size
  puts "METAL SPACE #{name}: #{count} gaps under #{space_nm} nm"
  if count > 0
    failed << "#{name} #{count}"
    places.first(list_count).each do |(x2, y2), distance|
      puts format("  %s at (%.3f, %.3f) um: %.1f nm", name, x2 / 2.0 * dbu, y2 / 2.0 * dbu, distance * dbu * 1000.0)
    end
  end
end

if failed.empty?
  puts "METAL SPACE PASS"
else
  puts "METAL SPACE FAIL #{failed.join(', ')}"
end
