# IR drop maps of the core supply

source flow/config.tcl
set step     $::env(IR_STEP)
set def_file $::env(IR_DEF)
set out_dir  $::env(IR_DIR)
set power_table $::env(IR_POWER_TABLE)

foreach lef $lef_files {
  read_lef $lef
}

if {![file exists $def_file]} {
  puts "ir: FAIL, no layout at $def_file"
  exit 1
}

if {$step eq "power"} {

  # read the design at the typical corner
  foreach lib [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib \
    phy/sata_phy_host_typ.lib \
    phy/sata_phy_drive_typ.lib] {
    read_liberty $lib
  }
  puts "ir: reading $def_file"
  read_def $def_file
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    puts "ir: parasitics from $::env(IR_SPEF)"
    read_spef $::env(IR_SPEF)
  } else {
    puts "ir: parasitics estimated from placement"
    estimate_parasitics -placement
  }

  # Set the activity of each net at its driver. The simulator's activity file
  # names nets, not pins, and escapes the dots of flat names, which the
  # timer's own reader matches to nothing.
  set saif_file [expr {[info exists ::env(IR_SAIF)] ? $::env(IR_SAIF) : ""}]
  if {$saif_file ne ""} {
    if {![file exists $saif_file]} {
      puts "ir: FAIL, no activity file at $saif_file"
      exit 1
    }
    set saif [open $saif_file]
    set duration_ns 0.0
    set tick_ns 0.0
    set nets 0
    set annotated 0
    set undriven 0
    set unmatched {}
    while {[gets $saif line] >= 0} {
      if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> value unit]} {
        set tick_ns [expr {$value * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
      } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> ticks]} {
        set duration_ns [expr {$ticks * $tick_ns}]
      } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx toggles]} {
        incr nets
        set name [string map {\\. .} $name]
        set net [get_nets -quiet $name]
        if {$net eq ""} {
          lappend unmatched $name
          continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
          incr undriven
          continue
        }
        set known [expr {$t0 + $t1}]
        set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
        set_power_activity -pins $driver -density [expr {$toggles / $duration_ns}] -duty $duty
        incr annotated
      } elseif {[regexp {^\(\S+ \(T0 } $line]} {
        puts "ir: FAIL, unparsed line in $saif_file: $line"
        exit 1
      }
    }
    close $saif
    if {$duration_ns <= 0 || $nets == 0} {
      puts "ir: FAIL, $saif_file has no duration or no nets"
      exit 1
    }
    puts [format "ir: activity of %.1f us from %s, %d nets, %d drivers annotated, %d nets without a single driver pin, %d names not in the layout" \
      [expr {$duration_ns / 1000.0}] $saif_file $nets $annotated $undriven [llength $unmatched]]
    foreach name [lrange $unmatched 0 4] {
      puts "ir:   not found: $name"
    }
    set activity_source "workload activity ($saif_file)"
  } else {
    set_power_activity -input -activity 0.5
    puts "ir: ESTIMATE, no activity file, so every input toggles 0.5 times a clock cycle"
    set activity_source "estimate: default input activity 0.5"
  }
  report_power

  # write the power of each instance
  set table [open $power_table w]
  puts $table "instance\tmaster\tpower_mw"
  set count 0
  set total 0.0
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $table [format "%s\t%s\t%.6g" [get_full_name $inst] [get_property $inst ref_name] [expr {$power * 1e3}]]
    set total [expr {$total + $power}]
    incr count
  }
  close $table
  puts [format "ir: %d instances, %.2f mW, written to %s (%s)" $count [expr {$total * 1e3}] $power_table $activity_source]
  exit 0
}

# The grid step reads no Liberty, so the solver takes only the power set here.
set scale 1.25
set macro_mw 6.32
set sram_charged [expr {[info exists ::env(IR_SRAM_CHARGED)] && $::env(IR_SRAM_CHARGED)}]
set supply 1.2
set limit_mv 24.0

puts "ir: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# read the power of each instance
if {![file exists $power_table]} {
  puts "ir: FAIL, no instance power table at $power_table"
  exit 1
}
set table [open $power_table]
set header [split [gets $table] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -regexp $header {^(power_mw|total_mw|power)$}]
set power_scale 1.0

# Sign-off's own table gives watts.
if {$power_column < 0} {
  set power_column [lsearch -exact $header total_w]
  set power_scale 1000.0
}
if {$name_column < 0 || $power_column < 0} {
  puts "ir: FAIL, $power_table has no instance column and no power_mw or total_w column: $header"
  exit 1
}
array set load_mw {}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  set power [lindex $fields $power_column]
  if {![string is double -strict $power]} {
    puts "ir: FAIL, $power_table line $line_number: no power in {$line}"
    exit 1
  }
  set load_mw([string map {\\ {}} [lindex $fields $name_column]]) [expr {$power * $power_scale}]
}
close $table
puts "ir: [array size load_mw] instance powers from $power_table"

# Scale each load by 1.25 and charge every SRAM a write and a read in each
# cycle. The PHYs feed themselves from their own pads and the pads' current
# stays in the pad ring, so neither draws from the core grid.
set groups {cells srams phys pads}
foreach group $groups {
  set group_count($group) 0
  set group_mw($group) 0.0
}
set missing 0
set charged_before 0
set loads [open $out_dir/loads.tsv w]
puts $loads "instance\tmaster\tgroup\tload_mw"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[lsearch -exact $phy_masters $master_name] >= 0} {
    set group phys
    set power 0.0
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    set group pads
    set power 0.0
  } elseif {$master_name eq $sram_master} {
    set group srams
    if {![info exists load_mw($name)]} {
      incr missing
      continue
    }

    # Sign-off's table already holds the charge, far above an SRAM's own
    # figure, and so does a composed power-virus table (IR_SRAM_CHARGED=1).
    if {$sram_charged || $load_mw($name) >= $macro_mw} {
      incr charged_before
      set power [expr {$scale * $load_mw($name)}]
    } else {
      set power [expr {$scale * ($load_mw($name) + $macro_mw)}]
    }
  } elseif {[$master isCore]} {
    if {[regexp {fill|decap|tap} $master_name]} {
      continue
    }
    set group cells
    if {![info exists load_mw($name)]} {
      incr missing
      if {$missing <= 5} {
        puts "ir:   no power for $name"
      }
      continue
    }
    set power [expr {$scale * $load_mw($name)}]
  } else {
    continue
  }
  incr group_count($group)
  set group_mw($group) [expr {$group_mw($group) + $power}]
  puts $loads [format "%s\t%s\t%s\t%.6g" $name $master_name $group $power]
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  }
}
close $loads
if {$missing > 0} {
  puts "ir: FAIL, $missing instances of the layout have no power in $power_table"
  exit 1
}
puts "ir: loads at $scale times the workload power"
puts [format "ir:   %-6s %6s %10s" group count mW]
set total_mw 0.0
foreach group $groups {
  puts [format "ir:   %-6s %6d %10.2f" $group $group_count($group) $group_mw($group)]
  set total_mw [expr {$total_mw + $group_mw($group)}]
}
puts [format "ir:   %-6s %6s %10.2f" total "" $total_mw]
puts [format "ir:   each SRAM carries %.2f mW of accesses before scaling (%d had it in the table), and the PHYs and pads none" \
  $macro_mw $charged_before]
puts "ir:   each load in $out_dir/loads.tsv"

# Feed each rail at the bond pads of its own supply pads alone
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set faults 0
foreach net_name {VDD VSS} {
  set pad_master [expr {$net_name eq "VDD" ? "sg13g2_IOPadVdd" : "sg13g2_IOPadVss"}]
  set vsrc_file $out_dir/$net_name.vsrc
  set vsrc [open $vsrc_file w]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set bond [$block findInst [regsub {^u_pad_} [$inst getName] u_bond_]]
    if {$bond eq "NULL"} {
      puts "ir: FAIL, [$inst getName] has no bond pad"
      exit 1
    }
    set box [$bond getBBox]
    set size [ord::dbu_to_microns [$box getDX]]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    puts [format "ir: %s source at %s (%.1f, %.1f)" $net_name [$inst getName] $x $y]
    incr pads
  }
  close $vsrc
  if {$pads != 6} {
    puts "ir: FAIL, $net_name has $pads supply pads, not 6"
    exit 1
  }

  # Each supply pad must be strapped to the core ring. Without a strap its
  # current reaches the core only through the pad ring's abutted rails, which
  # the solver sees only as the pad cells' pin shapes.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad_box [$inst getBBox]
    set strapped 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape xMin] < [$pad_box xMax] && [$shape xMax] > [$pad_box xMin] \
            && [$shape yMin] < [$pad_box yMax] && [$shape yMax] > [$pad_box yMin]} {
          set strapped 1
          break
        }
      }
      if {$strapped} {
        break
      }
    }
    if {!$strapped} {
      puts "ir: FAIL, no $net_name wire of the grid reaches [$inst getName], so it feeds the core only through the pad ring"
      incr faults
    }
  }

  # Write the current of each grid segment and via, when asked for. The
  # solver's file gives no width and no cut count, so the rail's special
  # wires and via shapes are written beside it, in database units.
  set em_options {}
  if {[info exists ::env(IR_EM)] && $::env(IR_EM)} {
    set em_options [list -enable_em -em_outfile $out_dir/$net_name.em.csv]
    file delete $out_dir/$net_name.em.csv
    set shapes [open $out_dir/$net_name.shapes.tsv w]
    puts $shapes "dbu\t[$block getDbUnitsPerMicron]"
    puts $shapes "kind\tlayer\txmin\tymin\txmax\tymax\tvia\tname"
    set via_count 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          puts $shapes [format "wire\t%s\t%d\t%d\t%d\t%d\t-\t-" [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        incr via_count
        lassign [$box getViaXY] via_x via_y
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          puts $shapes [format "%s\t%s\t%d\t%d\t%d\t%d\t%d\t%s" \
            [expr {[$layer getType] eq "CUT" ? "cut" : "enclosure"}] [$layer getName] \
            [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
            [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] $via_count [$via getName]]
        }
      }
    }
    close $shapes
    puts "ir: $net_name special wires and $via_count vias in $out_dir/$net_name.shapes.tsv"
  }

  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $out_dir/$net_name.voltage.csv \
    -error_file $out_dir/$net_name.errors.txt {*}$em_options

  # worst drop at a cell's supply pin
  set voltages [open $out_dir/$net_name.voltage.csv]
  gets $voltages
  set worst 0.0
  set worst_at ""
  while {[gets $voltages line] >= 0} {
    lassign [split $line ","] inst_name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s at (%.0f, %.0f)" $inst_name $x $y]
    }
  }
  close $voltages
  set worst_mv [expr {$worst * 1e3}]
  set rail_drop($net_name) $worst_mv
  puts [format "ir: %s worst drop %.2f mV, %.3f%% of %.1f V, at %s" $net_name $worst_mv \
    [expr {100.0 * $worst / $supply}] $supply $worst_at]
  if {$worst_mv > $limit_mv} {
    puts [format "ir: FAIL, %s drop %.2f mV is over the limit of %.1f mV" $net_name $worst_mv $limit_mv]
    incr faults
  }
}

# draw each rail's map on Metal1, where the cells take their current
set pictures "gui::set_display_controls {Heat Maps/IR Drop} visible true"
foreach net_name {VDD VSS} {
  append pictures "; gui::set_heatmap IRDrop Net $net_name; gui::set_heatmap IRDrop Layer Metal1"
  append pictures "; gui::set_heatmap IRDrop ShowLegend 1; gui::set_heatmap IRDrop rebuild"
  append pictures "; save_image -resolution 2"
  foreach hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Pins} {
    append pictures " -display_option {{$hidden} false}"
  }
  append pictures " $out_dir/$net_name.png"
}
file delete $out_dir/VDD.png $out_dir/VSS.png
gui::show $pictures false
foreach net_name {VDD VSS} {
  if {![file exists $out_dir/$net_name.png]} {
    puts "ir: FAIL, no map was drawn for $net_name"
    exit 1
  }
  puts "ir: map of $net_name in $out_dir/$net_name.png"
}

set result [format "ir: VDD %.2f mV (%.3f%%), VSS %.2f mV (%.3f%%), limit %.1f mV (2%% of %.1f V) at %s times %.2f mW" \
  $rail_drop(VDD) [expr {$rail_drop(VDD) / $supply / 10.0}] $rail_drop(VSS) [expr {$rail_drop(VSS) / $supply / 10.0}] \
  $limit_mv $supply $scale [expr {$total_mw / $scale}]]
puts $result
set summary [open $out_dir/summary.txt w]
puts $summary "layout $def_file"
puts $summary "power $power_table"
puts $summary $result
close $summary
if {$faults > 0} {
  puts "ir: FAILED, $faults faults"
  exit 1
}
puts "ir: passed"
