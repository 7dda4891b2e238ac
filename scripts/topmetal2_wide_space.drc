# TopMetal2 space beside wide lines (the kit's rule TM2.bR): two TopMetal2
# lines that run side by side over more than 50 um stand at least 5 um apart
# where at least one of them is wider than 5 um. The chip has no inductor, so
# no region is left out.
#
# klayout -b -r scripts/topmetal2_wide_space.drc -rd input=GDS -rd top_cell=TOP -rd report=LYRDB
# prints one line for each marker and ends with 'TM2.bR: N markers' and
# 'TOPMETAL2 WIDE SPACE PASS' or 'TOPMETAL2 WIDE SPACE FAIL'.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

space = 5.0
width = 5.0
run = 50.0

topmetal2 = polygons(134, 0).merged
raise "no TopMetal2 in #{$input}" if topmetal2.is_empty?

# the parts of TopMetal2 wider than 5 um
wide = topmetal2.sized(-(width / 2).um).sized((width / 2).um)

# the outline edges of those parts, each against every TopMetal2 edge it
# faces across a space under 5 um over a run of more than 50 um
wide_edges = wide.edges & topmetal2.edges
pairs = wide_edges.separation(topmetal2.edges, space.um, projection, projection_limits((run + 0.001).um, nil))
markers = pairs.polygons(0.001.um).merged
markers.output("TM2.bR", "TopMetal2 space under #{space} um beside a line wider than #{width} um over a run of more than #{run} um")

markers.each do |marker|
  box = marker.bbox
  puts format("TM2.bR marker centred at (%.2f, %.2f), from (%.2f, %.2f) to (%.2f, %.2f)", box.center.x, box.center.y,
              box.left, box.bottom, box.right, box.top)
end
puts "TopMetal2: #{topmetal2.count} shapes, #{wide.count} wide parts, #{wide_edges.count} outline edges of them"
puts "TM2.bR: #{markers.count} markers"
puts(markers.count == 0 ? "TOPMETAL2 WIDE SPACE PASS" : "TOPMETAL2 WIDE SPACE FAIL")
