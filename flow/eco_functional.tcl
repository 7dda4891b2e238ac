# Functional ECO on the routed database

source flow/config.tcl
set results $::env(FLOW_DIR)
set release $::env(ECO_RELEASE_DIR)
set_thread_count $::env(FLOW_THREADS)

# read the released routed design in every mode at both corners
define_corners slow fast
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $release/7_eco.odb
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
set db    [ord::get_db]
set block [ord::get_db_block]

# worst setup and hold of each mode, setup at the slow corner and hold at both
proc report_modes {title} {
  foreach mode $::timing_modes {
    set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
    set setup [worst_slack -max -scene ${prefix}slow]
    set hold [expr {min([worst_slack -min -scene ${prefix}slow], [worst_slack -min -scene ${prefix}fast])}]
    puts [format "ECO: %s, %-5s setup %7.3f ns, hold %7.3f ns" $title $mode $setup $hold]
  }
}

# master, place and orientation of each cell, and the pins of each net
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [list $cells $pins]
}

# Released cells of the same master that stand elsewhere than at the start,
# each named once with the step after which it was first seen moved
set moved_by [dict create]
proc note_moves {step} {
  set cells [lindex $::start 0]
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict exists $::moved_by $name]} {
      continue
    }
    lassign [dict get $cells $name] master x y orient
    if {$master eq [[$inst getMaster] getName] && [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set ::moved_by $name $step
      incr count
    }
  }
  if {$count > 0} {
    puts "ECO: $count released cells moved by $step"
  }
}

# signal nets whose pins changed, or whose cells changed or moved
proc touched_nets {before} {
  lassign $before cells pins
  set touched {}
  foreach net [$::block getNets] {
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
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

# Legalize the cells that are new or resized, and move no other. The others
# are LOCKED only for the legalizer, and PLACED again after it.
proc place_new_cells {before} {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# route the touched nets again, in the global router's incremental mode
proc reroute {touched} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
  global_connect
  check_placement
  detailed_route -output_drc $::results/7_eco_drc.rpt \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] -verbose 1
}

# time the extracted wires
# Time the extracted wires as sign-off does: the kit's rules with its cut
# resistances, and the capacitance scaled by corner. The flow's own rules
# gave 0.6 ns more setup slack on the ECO's worst path. The cut resistances
# are set for the extraction alone, so that the database keeps the release's.
array set capacitance_scale {slow 1.12 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $cut_resistance {
  set released_resistance($layer) [[[ord::get_db_tech] findLayer $layer] getResistance]
}
proc extract {name} {
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $::released_resistance($layer)
  }
  set spef $::results/$name.spef
  write_spef $spef

  # scale the capacitance unit for each corner, and read it into its scenes
  set file [open $spef r]
  set text [read $file]
  close $file
  foreach corner {slow fast} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale($corner) PF" scaled]} {
      error "no '*C_UNIT 1 PF' line in $spef"
    }
    set file [open $spef.$corner w]
    puts -nonewline $file $scaled
    close $file
    foreach mode $::timing_modes {
      read_spef -corner [expr {$mode eq "func" ? "" : "${mode}_"}]$corner $spef.$corner
    }
    file delete $spef.$corner
  }
}

extract 7_eco_before
report_modes "before"
set start [snapshot]

# find the changed cones in the synthesized netlists and the database
write_verilog $results/7_base.v
set views {}
foreach lef [lrange $lef_files 1 end] {
  lappend views --lef $lef
}
set twins {}
foreach {plain scan} [array get scan_twins] {
  lappend twins --scan-twin $plain=$scan
}

# The comparison takes minutes, so its edits are kept with a sum of its
# inputs and used again while that sum stays the same.
set inputs [list $release/1_synth.v $results/1_synth.v $results/7_base.v scripts/eco_cones.py [lindex $slow_lib_files 0]]
set cones_key [lindex [exec cat {*}$inputs | sha256sum] 0]
set key_file $results/eco_edits.key
if {[file exists $key_file] && [file exists $results/eco_edits.tcl] && [file exists $results/eco_cones.log]
    && [string trim [exec cat $key_file]] eq $cones_key} {
  puts "ECO: the cone comparison's inputs are unchanged, so its edits are used again"
  puts [exec cat $results/eco_cones.log]
} else {
  file delete $key_file
  if {[catch {exec python3 scripts/eco_cones.py --old $release/1_synth.v --new $results/1_synth.v \
        --base $results/7_base.v --liberty [lindex $slow_lib_files 0] {*}$views {*}$twins \
        --edits $results/eco_edits.tcl 2>@ stderr | tee $results/eco_cones.log >@ stdout}]} {
    puts "ECO: the cone comparison failed"
    exit 1
  }
  set out [open $key_file w]
  puts $out $cones_key
  close $out
}
source $results/eco_edits.tcl
puts "ECO: [dict get $eco_counts changed] endpoints changed, [dict get $eco_counts pending] to take up, [llength $eco_registers] registers new, [llength $eco_gone_registers] gone"

global_route -start_incremental

# A net of the database by name, or a new one of the ECO, whose names start
# with eco_. Any other name that is not found is an error, so that a name the
# comparison got wrong cannot leave a pin on an empty net.
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "no net $name in the database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# New registers are scan twins, stitched into the chains once they are placed
# and clocked.
set added_registers {}
foreach entry $eco_registers {
  lassign $entry name master q_net peers
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {[$block findNet $q_net] ne "NULL"} {
    error "the output net $q_net of new register $name is already in the database"
  }
  [$inst findITerm Q] connect [odb::dbNet_create $block $q_net]
  lappend added_registers [list $inst $peers]
}

# new logic of the changed cones
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_named $net]
  }
}

# hand each changed endpoint to its new cone
foreach entry $eco_reconnect {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [net_named $net]
}

# The scan chains pass through a register that is gone: join its neighbours.
set latch_master sg13g2_dllrq_1
foreach name $eco_gone_registers {
  set inst [$block findInst $name]
  set chain_in [[$inst findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD D} && [[[$iterm getInst] getMaster] getName] eq $latch_master} {
      error "gone register $name feeds a lock-up latch, which this stage does not rejoin"
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $chain_in
    }
  }
  odb::dbInst_destroy $inst
}

# remove the logic left without a load, until none is left
proc is_logic {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isSequential]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return 1
    }
  }
  return 0
}
proc has_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $::antenna_diode} {
      return 1
    }
  }
  return 0
}
proc remove_dead {} {
  set removed 0
  set dead_nets {}
  while 1 {
    set dead {}
    foreach inst [$::block getInsts] {
      if {![is_logic $inst]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [has_load $iterm]} {
          set loaded 1
          break
        }
      }
      if {!$loaded} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend dead_nets [$iterm getNet]
        }
      }
      lappend ::removed_names [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # antenna diodes and nets left on nets without a driver
  foreach net [lsort -unique $dead_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driven 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      } elseif {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
        incr loads
      }
    }
    if {!$driven && $loads == 0} {
      foreach iterm [$net getITerms] {
        lappend ::removed_names [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
set removed_names {}
set removed [remove_dead]
puts "ECO: [llength $eco_cells] cells and [llength $eco_registers] registers added, $removed cells removed as dead"

# Check that every new cell input has a driver. The clock and scan pins of
# new registers are connected later.
set open 0
foreach inst [$block getInsts] {
  if {[dict exists [lindex $start 0] [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ([llength [$net getBTerms]] == 0
        && [llength [lsearch -all -inline [lmap other [$net getITerms] {$other isOutputSignal}] 1]] == 0))} {
      if {[[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
        puts "ECO: [$iterm getName] has no driver"
        incr open
      }
    }
  }
}
if {$open > 0} {
  error "$open new pins without a driver"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cell_kind {master_name} {
  switch -glob $master_name {
    sg13g2_buf_*      {return buffer}
    sg13g2_dlygate*   {return buffer}
    sg13g2_inv_*      {return inverter}
    sg13g2_mux2_*     {return mux}
    sg13g2_slgcp_*    {return gate}
    sg13g2_lgcp_*     {return gate}
  }
  return other
}

# Place each new cell near its loads, with its inputs as a weaker pull, so
# that the wire it drives stays short. Cells are taken from the changed
# endpoints back through the cone, each once its loads stand, and then a few
# rounds settle them. Reset and other wide nets give no pull on an input,
# since their driver can stand anywhere.
set wide_net 24
set load_weight 3.0
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists [lindex $start 0] [$inst getName]]} {
    lappend new_cells $inst
    set is_new($inst) 1
  }
}
foreach inst $new_cells {
  set cone_loads($inst) {}
  set cone_inputs($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $antenna_diode} {
          lappend cone_loads($inst) [$other getInst]
        }
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}
              && [llength [$net getITerms]] <= $wide_net} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend cone_inputs($inst) [$driver getInst]
      }
    }
  }
}

proc stands {inst} {
  return [expr {![info exists ::is_new($inst)] || [info exists ::settled($inst)]}]
}
proc centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach cell $cells {
    if {[stands $cell]} {
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}
proc pull {inst} {
  set load [centre $::cone_loads($inst)]
  set input [centre $::cone_inputs($inst)]
  if {$load eq "" && $input eq ""} {
    return 0
  }
  if {$load eq ""} {
    lassign $input x y
  } elseif {$input eq ""} {
    lassign $load x y
  } else {
    set x [expr {($::load_weight * [lindex $load 0] + [lindex $input 0]) / ($::load_weight + 1)}]
    set y [expr {($::load_weight * [lindex $load 1] + [lindex $input 1]) / ($::load_weight + 1)}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set ::settled($inst) 1
  return 1
}

# order from the endpoints back; a loop through a new register is broken at
# the cell with the most loads in place
set order {}
set pending $new_cells
while {[llength $pending] > 0} {
  set ready {}
  set waiting {}
  foreach inst $pending {
    set all 1
    foreach load $cone_loads($inst) {
      if {![stands $load]} {
        set all 0
        break
      }
    }
    if {$all} {
      lappend ready $inst
    } else {
      lappend waiting $inst
    }
  }
  if {[llength $ready] == 0} {
    set best ""
    foreach inst $waiting {
      set count [llength [lmap load $cone_loads($inst) {expr {[stands $load] ? 1 : [continue]}}]]
      if {$best eq "" || $count > [lindex $best 0]} {
        set best [list $count $inst]
      }
    }
    set ready [list [lindex $best 1]]
    set waiting [lsearch -all -inline -exact -not $waiting [lindex $best 1]]
  }
  foreach inst $ready {
    pull $inst
    lappend order $inst
  }
  set pending $waiting
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $order {
    pull $inst
  }
}
set unplaced [llength [lmap inst $new_cells {expr {[info exists settled($inst)] ? [continue] : $inst}}]]
if {$unplaced > 0} {
  error "$unplaced new cells have no placed neighbour"
}

# distance from each new cell to its farthest load, in um
proc load_distances {title} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[dict exists [lindex $::start 0] [$inst getName]] || [[$inst getMaster] getName] eq $::antenna_diode} {
      continue
    }
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
          lassign [[$other getInst] getLocation] ox oy
          set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
        }
      }
    }
    lappend found [list [expr {$far / 1000.0}] [$inst getName]]
  }
  set found [lsort -real -decreasing -index 0 $found]
  set count [llength $found]
  set over [llength [lmap entry $found {expr {[lindex $entry 0] > 100 ? 1 : [continue]}}]]
  puts [format "ECO: farthest load of the new cells, %s: largest %.1f um (%s), 95th percentile %.1f um,\
    median %.1f um, %d over 100 um" $title {*}[lindex $found 0] [lindex $found [expr {$count / 20}] 0] \
    [lindex $found [expr {$count / 2}] 0] $over]
}
load_distances "as placed"
global_connect
place_new_cells $start
note_moves "legalization of the new cells"
load_distances "legalized"

# Clock each new register from a leaf net of its clock near it that holds at
# most one sink under the tree's cluster size. Where none is near, a leaf
# buffer of the tree's kind is added beside it, driven from the parent net of
# a leaf near it, so that no clock pin drives more than the cluster size.
set clock_reach 50000
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}
proc leaf_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set clock_buffers {}
set clock_leaves {}
foreach entry $added_registers {
  lassign $entry inst peers
  lassign [$inst getLocation] x y
  set leaves {}
  foreach name $peers {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend leaves $net
    }
  }
  set leaves [lsort -unique $leaves]
  set parents [lmap net $leaves {
    set driver [driver_of $net]
    expr {$driver eq "" ? [continue] : [[[$driver getInst] findITerm A] getNet]}
  }]
  foreach buffer $clock_buffers {
    if {[lindex $buffer 3] in $parents} {
      lappend leaves [lindex $buffer 0]
    }
  }

  # a leaf near with room
  set best ""
  foreach net $leaves {
    set distance [leaf_distance $net $x $y]
    if {[sinks $net] < $cts_cluster_size && $distance <= $clock_reach
        && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }

  # else a new leaf buffer on the parent of the nearest leaf whose parent has room
  if {$best eq ""} {
    set choice ""
    foreach net $leaves {
      set driver [driver_of $net]
      if {$driver eq "" || [cell_kind [[[$driver getInst] getMaster] getName]] ne "buffer"} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set distance [leaf_distance $net $x $y]
      if {[sinks $parent] < $cts_cluster_size && ($choice eq "" || $distance < [lindex $choice 0])} {
        set choice [list $distance $net $parent [[$driver getInst] getMaster]]
      }
    }
    if {$choice eq ""} {
      error "no leaf of the clock of [$inst getName] has a parent net with room for another leaf buffer"
    }
    lassign $choice distance leaf parent master
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block $master eco_clkbuf_leaf_$index]
    set net [odb::dbNet_create $block eco_clknet_leaf_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend clock_buffers [list $net $leaf $buffer $parent]
    lappend new_cells $buffer
    puts [format "ECO: leaf buffer %s (%s) added on %s beside %s, since the nearest leaf with room is over %.0f um away" \
      [$buffer getName] [$master getName] [$parent getName] [$inst getName] [expr {$clock_reach / 1000.0}]]
    set best [list 0 $net]
  }
  set net [lindex $best 1]
  [$inst findITerm CLK] connect $net
  lappend clock_leaves $net
  puts [format "ECO: register %s clocked from %s, %.1f um away" [$inst getName] [$net getName] [expr {[lindex $best 0] / 1000.0}]]
}
if {[llength $clock_buffers] > 0} {
  global_connect
  place_new_cells $start
  note_moves "legalization of the leaf buffers"
}
foreach net [lsort -unique $clock_leaves] {
  set driver [driver_of $net]
  set parent [[[$driver getInst] findITerm A] getNet]
  puts "ECO: clock leaf [$net getName] drives [sinks $net] sinks, its parent [$parent getName] [sinks $parent]"
}

# Scan: each new register goes into a link between two flops of its own clock
# domain and edge, nearest to it, so that no lock-up latch is needed. The
# stages of a new synchronizer go in together, first to last.
set chain_count  6
set latch_master sg13g2_dllrq_1
set test_clock_pad u_pad_test_clk
set stage_pattern {^(.*\.stage)\\?\[([0-9]+)\\?\]}

proc from_test_clock {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $::test_clock_pad} {
      return 1
    }
    if {[cell_kind [[$inst getMaster] getName]] ni {buffer inverter}} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Root of a clock pin in functional mode, where every clock mux passes A0,
# and the edge on which it shifts in test mode, where a mux passes test_clk.
proc clock_key {iterm} {
  foreach mode {func test} {
    set net [$iterm getNet]
    set inversions 0
    set root none
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      switch [cell_kind [[$inst getMaster] getName]] {
        buffer   {set net [[$inst findITerm A] getNet]}
        inverter {set net [[$inst findITerm A] getNet]; incr inversions}
        gate     {set net [[$inst findITerm CLK] getNet]}
        mux {
          set test_input [[$inst findITerm A1] getNet]
          if {$mode eq "test" && $test_input ne "NULL" && [from_test_clock $test_input]} {
            set net $test_input
          } else {
            set net [[$inst findITerm A0] getNet]
          }
        }
        default {
          set root "[$inst getName]/[[$driver getMTerm] getName]"
          break
        }
      }
    }
    set found($mode) [list $root [expr {$inversions % 2 ? "falling" : "rising"}]]
  }
  return "[lindex $found(func) 0] [lindex $found(test) 1]"
}

# the next chain element behind a net, through buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($master eq $::latch_master && $pin eq "D")
          || ([string match u_pad_scan_out_* [$inst getName]] && $pin eq "c2p")} {
        lappend found $iterm
      } elseif {[cell_kind $master] in {buffer inverter}} {
        set output [$inst findITerm [expr {[cell_kind $master] eq "buffer" ? "X" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# read each chain from its scan_in pad, and the key of every element
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set elements {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan inputs behind net [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match u_pad_scan_out_* [$inst getName]]} {
      break
    }
    lappend elements $inst
    if {[[$inst getMaster] getName] eq $latch_master} {
      set key($inst) latch
    } else {
      set key($inst) [clock_key [$inst findITerm CLK]]
    }
    set net [[$inst findITerm Q] getNet]
  }
  set chains($chain) $elements
}
proc flop_count {chain} {
  set count 0
  foreach inst $::chains($chain) {
    if {$::key($inst) ne "latch"} {
      incr count
    }
  }
  return $count
}
set lengths_before [lmap chain [lsort -integer [array names chains]] {flop_count $chain}]
puts "ECO: scan chains as released: $lengths_before flops"

# last stage of each synchronizer, new ones included
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> prefix index]} {
    if {![info exists last_stage($prefix)] || $index > $last_stage($prefix)} {
      set last_stage($prefix) $index
    }
  }
}
proc inner_stage {inst} {
  return [expr {[regexp $::stage_pattern [$inst getName] -> prefix index] && $index < $::last_stage($prefix)}]
}

# Places in a chain ahead of which a unit of the given key can go: between
# two flops of that key, never inside a synchronizer, and never ahead of the
# first flop, so that every chain starts and ends as released.
proc links {chain unit_key} {
  set found {}
  set elements $::chains($chain)
  for {set position 1} {$position < [llength $elements]} {incr position} {
    set previous [lindex $elements [expr {$position - 1}]]
    set next [lindex $elements $position]
    if {$::key($previous) eq $unit_key && $::key($next) eq $unit_key && ![inner_stage $previous]} {
      lappend found $position
    }
  }
  return $found
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Put a unit of flops into a chain ahead of the element at the position: its
# first SCD on the link's net, the next element's SCD on its last Q, and the
# SCE of new flops on the next element's scan enable.
proc insert_unit {chain position unit} {
  set next [lindex $::chains($chain) $position]
  set held [$next isDoNotTouch]
  $next setDoNotTouch 0
  set next_scd [$next findITerm SCD]
  set net [$next_scd getNet]
  set enable [[$next findITerm SCE] getNet]
  $next_scd disconnect
  foreach inst $unit {
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    $inst setDoNotTouch $held_inst
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      [$inst findITerm SCE] connect $enable
    }
    set net [[$inst findITerm Q] getNet]
  }
  $next_scd connect $net
  $next setDoNotTouch $held
  set ::chains($chain) [linsert $::chains($chain) $position {*}$unit]
}

# take a lone flop out of its chain, its neighbours joined
proc take_out {chain position} {
  set inst [lindex $::chains($chain) $position]
  set next [lindex $::chains($chain) [expr {$position + 1}]]
  set held [$next isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $next setDoNotTouch 0
  $inst setDoNotTouch 0
  set scd [$inst findITerm SCD]
  set net [$scd getNet]
  $scd disconnect
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $net
  $next setDoNotTouch $held
  $inst setDoNotTouch $held_inst
  set ::chains($chain) [lreplace $::chains($chain) $position $position]
  return $inst
}

# units of new flops: each synchronizer, first stage to last, or a lone flop
set units {}
foreach entry $added_registers {
  set inst [lindex $entry 0]
  set new_flop($inst) 1
  set key($inst) [clock_key [$inst findITerm CLK]]
  if {[regexp $stage_pattern [$inst getName] -> prefix index]} {
    lappend stage_group($prefix) [list $index $inst]
  } else {
    lappend units [list $inst]
  }
}
foreach prefix [lsort [array names stage_group]] {
  set unit {}
  foreach entry [lsort -integer -index 0 $stage_group($prefix)] {
    lassign $entry index inst
    if {$index != [llength $unit]} {
      error "$prefix: new stage [llength $unit] is missing"
    }
    if {[llength $unit] > 0 && $key($inst) ne $key([lindex $unit 0])} {
      error "[$inst getName] is not clocked like [[lindex $unit 0] getName]"
    }
    lappend unit $inst
  }
  lappend units $unit
}

# The units with the fewest chains to go to are placed first, each in the
# nearest link of a chain that stays at or under the balanced length.
set total [llength $added_registers]
foreach chain [array names chains] {
  incr total [flop_count $chain]
}
set balanced [expr {$total / $chain_count}]
set ordered {}
foreach unit $units {
  set options {}
  foreach chain [lsort -integer [array names chains]] {
    if {[llength [links $chain $key([lindex $unit 0])]] > 0} {
      lappend options $chain
    }
  }
  if {[llength $options] == 0} {
    error "no scan chain has two consecutive flops clocked like [[lindex $unit 0] getName] ($key([lindex $unit 0]))"
  }
  lappend ordered [list [llength $options] [expr {-[llength $unit]}] $unit]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
  set unit [lindex $entry 2]
  set first [lindex $unit 0]
  set best ""
  foreach pass {balanced any} {
    foreach chain [lsort -integer [array names chains]] {
      if {$pass eq "balanced" && [flop_count $chain] + [llength $unit] > $balanced} {
        continue
      }
      foreach position [links $chain $key($first)] {
        set cost [distance $first [lindex $chains($chain) $position]]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $position]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  lassign $best cost chain position
  set next [lindex $chains($chain) $position]
  insert_unit $chain $position $unit
  puts [format "ECO: scan chain %d takes %s ahead of %s, %.1f um away" $chain [join [lmap inst $unit {$inst getName}] " > "] \
    [$next getName] [expr {$cost / 1000.0}]]
}

# Lone flops that can leave a chain: between two flops of their own key, and
# neither the chain's first nor its last flop.
proc movable {chain} {
  set found {}
  set elements $::chains($chain)
  for {set position 1} {$position < [llength $elements] - 1} {incr position} {
    set inst [lindex $elements $position]
    set previous [lindex $elements [expr {$position - 1}]]
    set next [lindex $elements [expr {$position + 1}]]
    if {$::key($inst) ne "latch" && $::key($previous) eq $::key($inst) && $::key($next) eq $::key($inst)
        && ![regexp $::stage_pattern [$inst getName]] && ![inner_stage $previous]} {
      lappend found $position
    }
  }
  return $found
}

# Where a chain holds no domain of the new flops, the chains can still differ
# by more than one. Lone flops are then handed on from the longest chain to
# the shortest, through chains that share a domain.
set handed 0
set handed_flops {}
for {set round 0} {$round < 100} {incr round} {
  set lengths {}
  foreach chain [lsort -integer [array names chains]] {
    lappend lengths [list $chain [flop_count $chain]]
  }
  set lengths [lsort -integer -index 1 $lengths]
  lassign [lindex $lengths 0] shortest low
  lassign [lindex $lengths end] longest high
  if {$high - $low <= 1} {
    break
  }

  # keys each chain can give and take
  foreach chain [array names chains] {
    set gives($chain) [dict create]
    foreach position [movable $chain] {
      dict lappend gives($chain) $key([lindex $chains($chain) $position]) $position
    }
  }

  # shortest path of chains from the longest to the shortest
  array unset from
  set from($longest) ""
  set queue [list $longest]
  while {[llength $queue] > 0 && ![info exists from($shortest)]} {
    set chain [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach other [lsort -integer [array names chains]] {
      if {[info exists from($other)]} {
        continue
      }
      foreach unit_key [dict keys $gives($chain)] {
        if {[llength [links $other $unit_key]] > 0} {
          set from($other) [list $chain $unit_key]
          lappend queue $other
          break
        }
      }
    }
  }
  if {![info exists from($shortest)]} {
    error "scan chains $longest and $shortest differ by [expr {$high - $low}] flops, and no flop can be handed between them"
  }
  set path {}
  for {set chain $shortest} {[lindex $from($chain) 0] ne ""} {set chain [lindex $from($chain) 0]} {
    set path [linsert $path 0 [list [lindex $from($chain) 0] $chain [lindex $from($chain) 1]]]
  }

  # Hand one flop along each step, the pair of flop and link that lies
  # closest. A new flop is handed on before a released one that lies up to
  # 200 um closer, since it changes no released link.
  foreach step $path {
    lassign $step giver taker unit_key
    set targets {}
    foreach position [links $taker $unit_key] {
      lappend targets [list $position {*}[[lindex $chains($taker) $position] getLocation]]
    }
    set best ""
    foreach position [movable $giver] {
      set inst [lindex $chains($giver) $position]
      if {$key($inst) ne $unit_key} {
        continue
      }
      lassign [$inst getLocation] x y
      set penalty [expr {[info exists new_flop($inst)] ? 0 : 200000}]
      foreach target $targets {
        lassign $target link tx ty
        set cost [expr {abs($x - $tx) + abs($y - $ty) + $penalty}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $position $link $penalty]
        }
      }
    }
    lassign $best cost position link penalty
    set next [lindex $chains($taker) $link]
    set inst [take_out $giver $position]
    insert_unit $taker [lsearch -exact $chains($taker) $next] [list $inst]
    if {![info exists new_flop($inst)]} {
      lappend handed_flops [$inst getName]
      incr handed
    }
    puts [format "ECO: scan chain %d hands %s to chain %d, ahead of %s, %.1f um away" $giver [$inst getName] $taker \
      [$next getName] [expr {($cost - $penalty) / 1000.0}]]
  }
}
set lengths_after [lmap chain [lsort -integer [array names chains]] {flop_count $chain}]
puts "ECO: scan chains after the ECO: $lengths_after flops, $handed released flops handed to another chain"
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
  error "scan chains still differ by more than one flop"
}

# every new register on a scan input and a scan enable
foreach entry $added_registers {
  set inst [lindex $entry 0]
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "[$inst getName]/$pin is open after stitching"
    }
  }
}

# check the chains again from their pads
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set walked {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan inputs behind net [$net getName] after the ECO"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match u_pad_scan_out_* [$inst getName]]} {
      break
    }
    lappend walked $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$walked ne $chains($chain)} {
    error "scan chain $chain: the walk from its pad does not give the chain as edited"
  }
}

# scan paths left without a load
set removed_scan [remove_dead]
incr removed $removed_scan
puts "ECO: $removed_scan cells of released scan links removed as dead"

set touched [touched_nets $start]
puts "ECO: [llength $touched] nets to route"
reroute $touched
set rerouted_names [lmap net $touched {$net getName}]

# Repair slew, load, setup and hold on the extracted wires, and route again.
# A round can leave a few misses, so up to three are run. Setup is repaired
# to 0.15 ns, because the estimates of the rerouted nets in a round are
# rougher than sign-off's extraction. The libraries allow a slew of 2.5 ns,
# under which size-1 cells were left driving 100 fF, so new and touched nets
# are held to 0.75 ns at the slow corner and to sign-off's fanout of 8.
set eco_setup_margin 0.15
foreach mode $timing_modes {
  set_mode $mode
  set_max_transition 0.75 [current_design]
  set_max_fanout 8 [current_design]
}
set_mode func
extract 7_eco_edited
report_modes "edited"
report_checks -path_delay max -group_path_count 5 -digits 3 > $results/7_eco_edited_paths.txt

# The released cells are LOCKED and held through the repair, with every net
# that the ECO did not touch, so that it neither moves nor resizes them and
# mends only new and touched nets. Unlocked, the slew repair shifted the ties
# and buffers beside the port 0 receive SRAM along their row, setup repair
# moved cells for shorter wires, and resized cells were moved by the
# legalizer, each a change in the frozen placement.
proc lock_released {} {
  set cells [lindex $::start 0]
  set ::released_locked {}
  set ::released_held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::released_locked $inst
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::released_held $inst
      }
    }
  }
  foreach net [touched_nets $::start] {
    set open($net) 1
  }
  foreach net [$::block getNets] {
    if {![info exists open($net)] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::released_held $net
    }
  }
}
proc free_released {} {
  foreach inst $::released_locked {
    $inst setPlacementStatus PLACED
  }
  foreach object $::released_held {
    $object setDoNotTouch 0
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set edited [snapshot]
  global_route -start_incremental
  lock_released
  set_dont_use $slew_repair_dont_use
  repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  unset_dont_use $slew_repair_dont_use
  note_moves "repair_design, round $round"

  # The repair would else move released cells for shorter wires and copy
  # registers, which would stand outside the scan chains.
  if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -copy_registers off
    note_moves "setup repair, round $round"
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -copy_registers off
    note_moves "hold repair, round $round"
  }
  place_new_cells $edited
  free_released
  note_moves "legalization, round $round"
  set touched_now [touched_nets $edited]
  puts "ECO: repair round $round, [llength $touched_now] nets to route"
  if {[llength $touched_now] == 0} {
    global_route -end_incremental
    break
  }
  reroute $touched_now
  lappend rerouted_names {*}[lmap net $touched_now {$net getName}]
  extract 7_eco_round_$round
  report_modes "repair round $round"
  if {[worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $hold_margin} {
    break
  }
}

# What changed against the release, for the frozen check of sign-off. The
# names are those of the database and of its DEF.
lassign $start cells pins
set added_names {}
set resized_names {}
set moved_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added_names $name
    continue
  }
  lassign [dict get $cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized_names "$name $master [[$inst getMaster] getName]"
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    set step [expr {[dict exists $moved_by $name] ? [dict get $moved_by $name] : "unknown step"}]
    lappend moved_names [format "%s %s from %.3f %.3f to %.3f %.3f, by %s" $name $master [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}] {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}] $step]
  }
}
set removed_names {}
dict for {name entry} $cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_names "$name [lindex $entry 0]"
  }
}
set rerouted_names [lsort -unique [lmap name $rerouted_names {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
puts "ECO: cells added [llength $added_names], removed [llength $removed_names], resized [llength $resized_names],\
  moved [llength $moved_names]; nets rerouted [llength $rerouted_names]"
foreach line $moved_names {
  puts "ECO: moved $line"
}

# Added cells by name pattern, the digits of a name taken as a number
set patterns [dict create]
foreach name $added_names {
  dict incr patterns [regsub -all {[0-9]+} $name N]
}
set changes [open $results/eco_changes.txt w]
puts $changes "# removed cells: name, master"
puts $changes [join [lsort $removed_names] \n]
puts $changes "\n# resized cells: name, master at the start, master now"
puts $changes [join [lsort $resized_names] \n]
puts $changes "\n# moved cells: name, master, place at the start and now in um, step"
puts $changes [join [lsort $moved_names] \n]
puts $changes "\n# added cells by name pattern: pattern, count"
dict for {pattern count} $patterns {
  puts $changes "$pattern $count"
}
puts $changes "\n# added cells: name, master"
puts $changes [join [lsort [lmap name $added_names {string cat $name " " [[[$block findInst $name] getMaster] getName]}]] \n]
puts $changes "\n# scan flops of the release handed to another chain"
puts $changes [join $handed_flops \n]
puts $changes "\n# nets rerouted"
puts $changes [join $rerouted_names \n]
close $changes
puts "ECO: changes listed in $results/eco_changes.txt"

# checks of the result
check_placement
puts "Antenna faults after the ECO: [check_antennas -report_file $results/7_eco_antenna.rpt]"
puts "Wiring faults: [check_wiring]"

# The database goes out before extraction, which drops the router's patches.
write_db $results/7_eco.odb
write_def $results/7_eco.def

extract 7_eco
report_modes "after"
load_distances "after the repair"
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -violators > $results/7_eco_limits.txt

# the new cells and their nets alone, with the macros and pads around them,
# for the picture
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [dict exists $cells [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set new_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isCore]} {
      incr new_pins
    }
  }
  if {$new_pins == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
write_def $results/eco_cells.def
