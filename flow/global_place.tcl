# Global placement

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $results/4_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# Hold each SRAM's read capture registers in a row just outside the halo, in
# line with the data pin that each one takes straight from the macro. They
# are the registers on the read data pins in the SRAM's own wrapper; the BIST
# collar's registers on the same pins stay free.
proc free_spot {row x width} {
  global taken
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
  if {$x < [$box xMin]} {
    return -1
  }
  set name [$row getName]
  if {[info exists taken($name)]} {
    foreach span $taken($name) {
      lassign $span start end
      if {$x < $end && $x + $width > $start} {
        return -1
      }
    }
  }
  lappend taken($name) [list $x [expr {$x + $width}]]
  return $x
}
set captured 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$sram getBBox]
  set pins_down [expr {[$sram getOrient] eq "R0"}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_down && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 5]
  set wrapper [string range [$sram getName] 0 [string last . [$sram getName]]]
  set read_pins 0
  set held 0
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr read_pins
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D"
          || [string first $wrapper [$flop getName]] != 0} {
        continue
      }
      set pin_box [$iterm getBBox]
      set width [[$flop getMaster] getWidth]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
      set placed 0
      foreach entry $rows {
        set row [lindex $entry 1]
        set spot [free_spot $row $x $width]
        if {$spot >= 0} {
          $flop setOrient [$row getOrient]
          $flop setLocation $spot [[$row getBBox] yMin]
          $flop setPlacementStatus FIRM
          $flop setDoNotTouch 1
          set placed 1
          incr held
          break
        }
      }
      if {!$placed} {
        error "no room beside [$sram getName] for [$flop getName]"
      }
    }
  }
  if {$held != $read_pins} {
    error "[$sram getName] has $read_pins read data pins and $held capture registers on them"
  }
  incr captured $held
}
puts "Capture registers held at their SRAM pins: $captured"

# Place each BIST collar in a region in front of the SRAM that it drives, so
# that its paths into the SRAM's BIST pins stay short. The collar is found as
# the module that drives those pins, and takes the logic channel's half on the
# SRAM's side.
set collars 0
foreach sram [$block getInsts] {
  if {!$collar_regions} {
    break
  }
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set drivers [dict create]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ?_BIST_* $pin] || [string match *CLK $pin] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set name [[$source getInst] getName]
        dict incr drivers [string range $name 0 [string last . $name]]
      }
    }
  }
  set collar [lindex [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0]
  if {$collar eq "" || [string first $collar [$sram getName]] == 0} {
    error "no BIST collar drives [$sram getName]"
  }
  set box [$sram getBBox]
  set depth [ord::microns_to_dbu [expr {$pin_edge_halo + $collar_depth}]]
  if {[$sram getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] - $depth}]
    set y1 [expr {[$box yMin] - [ord::microns_to_dbu $pin_edge_halo]}]
  } else {
    set y0 [expr {[$box yMax] + [ord::microns_to_dbu $pin_edge_halo]}]
    set y1 [expr {[$box yMax] + $depth}]
  }
  set region [odb::dbRegion_create $block collar_$collars]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region collar_$collars]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $collar [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Collar %-32s %4d cells in front of %s" [string trimright $collar .] $members [$sram getName]]
  incr collars
}
if {$collar_regions && $collars != 10} {
  error "found $collars BIST collars for 10 SRAMs"
}
if {!$collar_regions} {
  puts "BIST collars left to the placer (collar_regions 0)"
}

# Hold the nets between synchronizer stages unbuffered through the placer's
# timing repair, because the scan stitcher shifts each stage straight into the
# next and stops on a buffer between them.
set held_nets {}
foreach inst [$block getInsts] {
  if {[regexp {\.stage\\?\[[0-9]+\\?\]} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
puts "Synchronizer stage nets held: [llength $held_nets]"

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach net $held_nets {
  $net setDoNotTouch 0
}

write_db $results/5_1_gplace.odb
write_def $results/5_1_gplace.def
write_verilog $results/5_1_gplace.v
