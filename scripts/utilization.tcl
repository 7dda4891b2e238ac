# Core utilization and shape

source flow/config.tcl
set def_file $::env(UTILIZATION_DEF)

# The core is fixed at RTL freeze, so the layout drifts from 52% as the clock
# tree, repair and later fixes add cells. Two points of the 4 mm2 core is
# 0.08 mm2, about 8% of the cells: room for the tree and repair, but not for
# a core sized for another design.
# Only the upper bound fails. A later netlist in the frozen outline that
# recovers area reads lower, which is reported as the distance below 52%.
set target_pct    [expr {100.0 * $core_utilization}]
set tolerance_pct 2.0

if {![file exists $def_file]} {
  puts "utilization: FAIL, no layout at $def_file"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
puts "utilization: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# core area from the rows
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts "utilization: FAIL, $def_file has no rows"
  exit 1
}
set width  [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$width * $height}]

# sum the standard cells and SRAMs, leaving out fill, decap and tap cells
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set sram_count 0
set left_out_area 0.0
set left_out_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$name eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    incr sram_count
  } elseif {[$master isCore]} {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {fill|decap|tap} $name]} {
      set left_out_area [expr {$left_out_area + $area}]
      incr left_out_count
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

puts [format "utilization: core %.2f x %.2f um, %.4f mm2" $width $height [expr {$core_area / 1e6}]]
puts [format "utilization: %d standard cells, %.4f mm2" $cell_count [expr {$cell_area / 1e6}]]
puts [format "utilization: %d SRAMs, %.4f mm2" $sram_count [expr {$sram_area / 1e6}]]
puts [format "utilization: %d fill, decap and tap cells left out, %.4f mm2" $left_out_count [expr {$left_out_area / 1e6}]]
set side [expr {$utilization <= $target_pct ? "below" : "above"}]
puts [format "utilization: %.2f%%, at most %.1f%%, %.2f points %s the %.0f%% of the frozen outline" \
  $utilization [expr {$target_pct + $tolerance_pct}] [expr {abs($target_pct - $utilization)}] $side $target_pct]

set faults 0
if {$cell_count == 0} {
  puts "utilization: FAIL, no standard cells in $def_file"
  incr faults
}
if {$unplaced > 0} {
  puts "utilization: FAIL, $unplaced standard cells are not placed"
  incr faults
}
if {$utilization > $target_pct + $tolerance_pct} {
  puts [format "utilization: FAIL, %.2f%% is outside the bound of %.1f%%" $utilization \
    [expr {$target_pct + $tolerance_pct}]]
  incr faults
}

# the outline fixed at RTL freeze, to within a site
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
puts [format "utilization: die %.2f x %.2f um, fixed outline core %.2f x %.2f um in a die of %.2f um" \
  $die_width $die_height $core_width $core_height $die_size]
if {abs($width - $core_width) > $site_width / 2 || abs($height - $core_height) > $site_width / 2
    || abs($die_width - $die_size) > $site_width / 2 || abs($die_height - $die_size) > $site_width / 2} {
  puts "utilization: FAIL, the core or die is not the fixed outline"
  incr faults
}

# room left in the core for cells up to the upper end of the band
set room [expr {($target_pct + $tolerance_pct) / 100.0 * $core_area - $cell_area - $sram_area}]
puts [format "utilization: %.4f mm2 of cells more fit below %.1f%%" [expr {$room / 1e6}] [expr {$target_pct + $tolerance_pct}]]

# Height moves in rows and width in sites, so a square core is equal within one row.
set difference [expr {abs($width - $height)}]
puts [format "utilization: width and height differ by %.2f um (%.2f rows, %.1f sites)" \
  $difference [expr {$difference / $row_height}] [expr {$difference / $site_width}]]
if {$difference > $row_height} {
  puts [format "utilization: FAIL, the core is not square within one row (%.2f um)" $row_height]
  incr faults
}

if {$faults > 0} {
  puts "utilization: FAILED, $faults faults"
  exit 1
}
puts "utilization: passed"
