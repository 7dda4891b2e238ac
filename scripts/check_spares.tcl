# Spare cell check

source flow/config.tcl
set def_file $::env(CHECK_DEF)
set lef_files_here [list $tech_lef $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef $sram_dir/lef/$sram_master.lef phy/sata_phy_host.lef phy/sata_phy_drive.lef]
foreach lef $lef_files_here {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set faults 0
proc fault {text} {
  global faults
  puts "  FAIL $text"
  incr faults
}
proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "Checking $def_file"

# count spares by kind, and the standard cells without fill
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set kinds [dict create]
set spare_area 0.0
set cell_area 0.0
set quarters [dict create south-west 0 south-east 0 north-west 0 north-east 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {![string match $spare_pattern [$inst getName]]} {
    continue
  }
  if {![regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    fault "[$inst getName] does not follow spare_<kind>_<n>"
    continue
  }
  dict incr kinds $kind
  set spare_area [expr {$spare_area + [area_of $master]}]
  if {$kind eq "tie"} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fault "[$inst getName] is not placed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_tie_* [$net getName]])} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not tied by a spare tie cell"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  lassign [$inst getLocation] x y
  set quarter [expr {$y < $middle_y ? "south" : "north"}]-[expr {$x < $middle_x ? "west" : "east"}]
  dict incr quarters $quarter
}

# every kind of the mix is present
foreach {name count} $spare_mix {
  regexp {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} $name -> kind
  if {![dict exists $kinds $kind]} {
    fault "no spare $kind"
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spares: %s" [join [lmap {kind count} $kinds {string cat $kind " " $count}] ", "]]
puts [format "spares: %.0f um2 of %.0f um2 of standard cells, %.2f%%" $spare_area $cell_area $share]
if {$share < 0.5 * 100 * $spare_share || $share > 2.0 * 100 * $spare_share} {
  fault [format "spare share %.2f%% is far from %.1f%%" $share [expr {100 * $spare_share}]]
}

# Spread: each quarter of the core holds at least a quarter of its even
# share of the gates and flops. The SRAM bands take some of each quarter, so an
# even spread over the rows never falls that low.
set total [tcl::mathop::+ {*}[dict values $quarters]]
dict for {quarter count} $quarters {
  puts [format "spares: %-10s %4d" $quarter $count]
  if {$count < $total / 16.0} {
    fault "spares are clumped: $count of $total in the $quarter quarter"
  }
}
if {$faults > 0} {
  puts "Spare check: FAILED, $faults faults"
  exit 1
}
puts "Spare check: passed"
