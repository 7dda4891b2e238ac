# Routed ECO

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# read the routed design in every mode at both corners
define_corners slow fast
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $results/7_route.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
foreach mode [lrange $timing_modes 1 end] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
  read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_eco_before.spef
read_spef $results/7_eco_before.spef
puts "ECO: timing before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $results/7_eco_limits_before.txt

# Delay the clock of SRAM read registers that miss setup
# Where the tree left an SRAM's clock gate at the end of a long leaf, the SRAM
# clock pin still arrives up to 0.4 ns after the registers that take its read
# data, and no data path repair can win that back. Each such register moves
# onto a leaf of its own behind a delay cell sized to its miss, if its own
# paths keep 1 ns of setup slack. Hold into it is repaired below.
set skew_cells {0.20 sg13g2_dlygate4sd1_1 0.35 sg13g2_dlygate4sd2_1 0.60 sg13g2_dlygate4sd3_1}
set skewed [dict create]
foreach scene [get_scenes] {
  foreach path [find_timing_paths -path_delay max -scenes [get_name $scene] -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    set start [get_property $path startpoint]
    if {[catch {get_property $start instance} source] || [get_property $source ref_name] ne $sram_master} {
      continue
    }
    set register [get_property [get_property $path endpoint] instance]
    set name [get_full_name $register]
    set miss [expr {$setup_margin - [$path slack] * 1e9}]
    if {[dict exists $skewed $name] || $miss > [lindex $skew_cells end-1]} {
      continue
    }
    set room 1e30
    foreach other [get_scenes] {
      foreach out [find_timing_paths -path_delay max -scenes [get_name $other] -from $register -group_path_count 1] {
        set room [expr {min($room, [$out slack] * 1e9)}]
      }
    }
    if {$room < 1.0} {
      puts "ECO: $name misses setup by [format %.3f $miss] ns from $source, but keeps only [format %.3f $room] ns"
      continue
    }
    foreach {limit cell} $skew_cells {
      if {$miss <= $limit} {
        break
      }
    }
    # The SRAM capture registers are dont_touch, which also guards their clock
    # pin, so the mark is lifted for the insertion alone.
    set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    set label eco_skew_[dict size $skewed]
    unset_dont_touch $register
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin \
      -buffer_name $label -net_name ${label}_net
    set_dont_touch $register
    dict set skewed $name $cell
    puts "ECO: $name misses setup by [format %.3f $miss] ns from [get_full_name $source], clocked behind $cell"
  }
}
puts "ECO: [dict size $skewed] SRAM read registers clocked later"

# note each cell and the pins of each net
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Repair slew and load with the routing stage's margins, which stand in for
# the sign-off corner's higher capacitance. Setup and hold are repaired only
# where they miss the margins, because hold repair pads ends that already meet
# them too.
global_route -start_incremental
set_dont_use $slew_repair_dont_use
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
# Sign-off judges slew and load without the modes' case analysis, so a net
# that every mode holds constant, such as the enables of the BIST clock gates,
# is timed and repaired once more with it lifted, then the modes are read again.
foreach mode $timing_modes {
  set_mode $mode
  foreach port {test_mode bist_mode scan_en} {
    catch {unset_case_analysis [get_ports $port]}
  }
}
set_mode func
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
read_sdc -mode func $sdc_file
foreach mode [lrange $timing_modes 1 end] {
  read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
unset_dont_use $slew_repair_dont_use
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# Hold ends that miss the margin, one cell each
# repair_timing pads every path that it touches up to the margin: on the
# layout of commit 9e7b891 a single SRAM address pin 0.013 ns short of it
# drew 85 hold cells. While few ends miss, each gets one cell at its own pin
# instead, the smallest of the list that brings it to the margin, kept only
# where the paths into that pin keep the setup margin. repair_timing then
# takes whatever still misses.
set hold_end_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_end_max 8
proc eco_slack {delay pin} {
  set worst 1e30
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay $delay -scenes [get_name $scene] -to $pin -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
  }
  return $worst
}
set hold_ends [dict create]
foreach scene [get_scenes] {
  foreach path [find_timing_paths -path_delay min -scenes [get_name $scene] -group_path_count [expr {$hold_end_max + 1}] \
                  -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    dict set hold_ends [get_full_name [get_property $path endpoint]] 1
  }
}
puts "ECO: [dict size $hold_ends] hold ends below [format %.3f $eco_hold_margin] ns"
if {[dict size $hold_ends] <= $hold_end_max} {
  set hold_count 0
  dict for {name unused} $hold_ends {
    if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
      puts "ECO: hold end $name is no cell pin, left to repair"
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
    set label hold_eco_$hold_count
    set before [eco_slack min $pin]
    set cell_now ""
    foreach cell $hold_end_cells {
      if {$cell_now eq ""} {
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $cell \
          -buffer_name $label -net_name ${label}_net -location $location
      } else {
        replace_cell [get_cells $label] [get_lib_cells */$cell]
      }
      set cell_now $cell
      set hold [eco_slack min $pin]
      if {$hold >= $eco_hold_margin} {
        break
      }
    }
    set setup [eco_slack max $pin]
    if {$hold < $eco_hold_margin || $setup < $setup_margin} {
      remove_buffers [get_cells $label]
      puts "ECO: hold end $name at [format %.3f $before] ns left to repair (hold [format %.3f $hold], setup\
        [format %.3f $setup] ns behind $cell_now)"
    } else {
      puts "ECO: hold end $name from [format %.3f $before] to [format %.3f $hold] ns behind $cell_now\
        (setup [format %.3f $setup] ns)"
      incr hold_count
    }
  }
}
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# find new, resized and removed cells
set added {}
set resized {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } else {
    lappend kept $inst
  }
}
set removed [expr {[dict size $cells] - [llength [$block getInsts]] + [llength $added]}]

# legalize the new and resized cells, and move no cell that stays
set locked {}
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $resized || [dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend touched $net
      break
    }
  }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $touched] nets touched"

if {[llength $touched] == 0} {
  global_route -end_incremental
  puts "ECO: nothing to mend"
  write_db $results/7_eco.odb
  exit
}
foreach net [lrange $touched 0 49] {
  puts "ECO: net [$net getName]"
}

# route the touched nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement
detailed_route -output_drc $results/7_eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
puts "Antenna faults after the ECO: [check_antennas -report_file $results/7_eco_antenna.rpt]"
puts "Wiring faults: [check_wiring]"

# The database goes out before extraction, which drops the router's patches.
write_db $results/7_eco.odb

# timing after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_eco.spef
read_spef $results/7_eco.spef
puts "ECO: timing after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -violators > $results/7_eco_limits.txt
