# Detailed placement

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $results/5_1_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Spare cells
# Groups of spare gates and flops go on a square grid over the rows, as many as
# the share of the standard-cell area asks. Every input is tied low by the
# group's own tie cell and every output stays open. The gates and tie nets are
# dont_touch, so repair leaves them. The flops are not, because a dont_touch
# flop stops the clock tree builder, and only their tie net is held.
set db    [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set tie_master [$db findMaster $tie_low_master]
set group_area [expr {[ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
set group_width [$tie_master getWidth]
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
set groups_wanted [expr {int(ceil($spare_share * $cell_area / $group_area))}]

# rows by their lower edge, and the cells held in place on them, to find a
# free stretch at a grid point
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) $row
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    lappend held_at([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
proc spare_spot {x y width} {
  global rows_at held_at
  foreach row_y [lsort -integer [array names rows_at]] {
    if {$row_y < $y} {
      continue
    }
    foreach row $rows_at($row_y) {
      set box [$row getBBox]
      set step [[$row getSite] getWidth]
      set start [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
      if {$start < [$box xMin] || $start + $width > [$box xMax]} {
        continue
      }
      if {[info exists held_at($row_y)]} {
        foreach span $held_at($row_y) {
          if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
            return ""
          }
        }
      }
      return [list $row $start]
    }
    return ""
  }
  return ""
}

# grid points over the core, closer together until enough fall on free rows
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu [expr {sqrt($row_area / $groups_wanted)}]]
while {1} {
  set spots {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set spot [spare_spot [expr {$x - $group_width / 2}] $y $group_width]
      if {$spot ne ""} {
        lappend spots $spot
      }
    }
  }
  if {[llength $spots] >= $groups_wanted} {
    break
  }
  set pitch [expr {$pitch * 95 / 100}]
}

# place the groups, each in one row, on evenly spaced points of the grid
set spots [lmap index [lsearch -all $spots *] {
  expr {$index * $groups_wanted / [llength $spots] != ($index + 1) * $groups_wanted / [llength $spots] ? [lindex $spots $index] : [continue]}
}]
set spare_count [dict create]
set group 0
foreach spot $spots {
  lassign $spot row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
  set tie_net [odb::dbNet_create $block spare_tie_$group]
  [$tie findITerm $tie_low_pin] connect $tie_net
  set cells [list $tie]
  foreach {name count} $spare_mix {
    regexp {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} $name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $spare_count $kind] ? [dict get $spare_count $kind] : 0}]
      dict set spare_count $kind [expr {$number + 1}]
      set spare [odb::dbInst_create $block [$db findMaster $name] spare_${kind}_$number]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![[$spare getMaster] isSequential] && [$spare findITerm CLK] eq "NULL"} {
        $spare setDoNotTouch 1
      }
      lappend cells $spare
    }
  }
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
set spares [tcl::mathop::+ {*}[dict values $spare_count]]
puts [format "Spare cells: %d groups, %d cells, %.0f um2 against %.0f um2 of standard cells (%s)" $group $spares \
  [expr {$group * $group_area}] $cell_area [join [lmap {kind count} $spare_count {string cat $kind " " $count}] ", "]]

# repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair once more from the legal places. The first pass sees some nets as
# they were globally placed, such as a driver that legalization moved to the
# far side of an SRAM from the pins that it drives.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# timing at the slow corner, with the derates and uncertainties of the constraints
estimate_parasitics -placement
set summary [open $results/5_2_timing.txt w]
puts $summary [format "%-16s %10s %10s %10s" clock "WNS (ns)" "TNS (ns)" failing]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "%-16s %10s %10s %10s" $clock "no paths" "" ""]
  } else {
    puts $summary [format "%-16s %10.3f %10.3f %10d" $clock [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
  }
}
close $summary
puts [string trimright [read [open $results/5_2_timing.txt]]]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_2_limits.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $results/5_2_paths.txt

# cells and utilization
set block [ord::get_db_block]
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "Placed %d cells, %.0f um2, utilization %.1f%%" $cells $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $results/5_2_place.odb
write_def $results/5_2_place.def
write_verilog $results/5_2_place.v
