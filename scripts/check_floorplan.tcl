# Floorplan and scan check

source flow/config.tcl
set def_file $::env(CHECK_DEF)
set utilization_tolerance 3.0

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set faults 0
proc fault {text} {
  global faults
  puts "  FAIL $text"
  incr faults
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
puts "Checking $def_file"

# Utilization expected after the clock tree and repair. A layout that has
# them already, such as an ECO's routed one, is checked with CHECK_GROWTH=0.
if {[info exists ::env(CHECK_GROWTH)]} {
  set tree_and_repair_growth $::env(CHECK_GROWTH)
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set now [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
set expected [expr {100.0 * ($cell_area * (1.0 + $tree_and_repair_growth) + $sram_area) / $core_area}]
# The outline is frozen, and a netlist that recovers area sits below 52%.
# Only the upper bound fails, and the distance below is reported.
set target [expr {100 * $core_utilization}]
set side [expr {$expected <= $target ? "below" : "above"}]
puts [format "utilization: %.1f%% now, %.1f%% expected after clock tree and repair, at most %.0f%%, %.1f points %s %.0f%%" \
  $now $expected [expr {$target + $utilization_tolerance}] [expr {abs($target - $expected)}] $side $target]
if {$expected > $target + $utilization_tolerance} {
  fault [format "utilization %.1f%% is over the bound of %.0f%%" $expected [expr {$target + $utilization_tolerance}]]
}
if {abs([um [$core dx]] - $core_width) > $site_width / 2 || abs([um [$core dy]] - $core_height) > $site_width / 2} {
  fault [format "core %.2f x %.2f um is not the fixed outline of %.2f x %.2f um" \
    [um [$core dx]] [um [$core dy]] $core_width $core_height]
}
if {abs([um [$core dx]] - [um [$core dy]]) > $row_height} {
  fault "core [um [$core dx]] x [um [$core dy]] um is not square"
}

# memories: count, orientation, grid, inside the core, no overlap
puts "memories: [llength $srams] of $sram_master"
if {[llength $srams] != 10} {
  fault "expected 10 SRAMs"
}
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  if {[lsearch -exact $allowed_macro_orients [$sram getOrient]] < 0} {
    fault "$name is placed [$sram getOrient], not one of $allowed_macro_orients"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fault "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
  foreach other $srams {
    if {$other ne $sram && [$other getName] > $name} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fault "$name overlaps [$other getName]"
      }
    }
  }
}

# keep-outs: the pin edge deeper than the other sides, free of cells
set keepouts {}
foreach sram $srams {
  set box [$sram getBBox]
  set pin_edge [expr {round($pin_edge_halo * $dbu)}]
  set side [expr {round($side_halo * $dbu)}]
  set bottom [expr {[$sram getOrient] eq "R0" ? $pin_edge : $side}]
  set top [expr {[$sram getOrient] eq "R0" ? $side : $pin_edge}]
  lappend keepouts [list [$sram getName] [expr {[$box xMin] - $side}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $top}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 10} {
        fault "[$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
puts "keep-outs: $pin_edge_halo um on the pin edge, $side_halo um elsewhere, $intruders cells inside"
if {$intruders > 10} {
  fault "[expr {$intruders - 10}] more cells lie in keep-outs"
}

# pads: each on its edge of the pinout, in order
set die [$block getDieArea]
set ring_depth [expr {round(($bondpad_size + $seal_ring_offset + $io_length) * $dbu)}]
foreach kind [array names supply_pad_masters] {
  set supply_kind($supply_pad_masters($kind)) $kind
}
set listed 0
foreach edge {north south west east} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] && [lsearch -exact $phy_masters [$master getName]] < 0} {
      continue
    }
    if {[string match sg13g2_Corner* [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      north {set on [expr {[$box yMin] >= [$die yMax] - $ring_depth}]; set key [$box xMin]}
      south {set on [expr {[$box yMax] <= [$die yMin] + $ring_depth}]; set key [$box xMin]}
      west  {set on [expr {[$box xMax] <= [$die xMin] + $ring_depth}]; set key [expr {-[$box yMax]}]}
      east  {set on [expr {[$box xMin] >= [$die xMax] - $ring_depth}]; set key [expr {-[$box yMax]}]}
    }
    if {$on} {
      lappend found [list $key $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  set names {}
  foreach entry $found {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    if {[info exists supply_kind($master)]} {
      lappend names $supply_kind($master)
    } else {
      lappend names [$inst getName]
    }
  }
  incr listed [llength $pinout($edge)]
  if {$names ne [concat {*}$pinout($edge)]} {
    fault "$edge edge holds {$names}, the pinout asks for {[concat {*}$pinout($edge)]}"
  } else {
    puts "pins: $edge edge holds its [llength $names] sites in pinout order"
  }
}

# scan: chain elements and their clocks
set chain_count  6
set latch_master sg13g2_dllrq_1
set test_clock_pad u_pad_test_clk
set reset_pad u_pad_rst_n
set first_stage_pattern {\.stage\\?\[0\\?\]}
set stage_pattern {^(.*\.stage)\\?\[([0-9]+)\\?\]}
array set clock_roots {
  u_phy_host/CORE_CLK    clk_core
  u_phy_host/TX_CLK_OUT  clk_tx
  u_phy_host/RX_CLK      clk_rx_host
  u_phy_drive0/RX_CLK    clk_rx_drive0
  u_phy_drive1/RX_CLK    clk_rx_drive1
  u_phy_drive2/RX_CLK    clk_rx_drive2
  u_phy_drive3/RX_CLK    clk_rx_drive3
  u_pad_spi_sck/p2c      clk_spi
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

proc from_test_clock {net} {
  global test_clock_pad
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $test_clock_pad} {
      return 1
    }
    if {[cell_kind [[$inst getMaster] getName]] ni {buffer inverter}} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# root of a clock pin and its inversions on the way (functional mode: each
# clock mux passes A0; test mode: a mux whose A1 comes from test_clk passes A1)
proc clock_trace {iterm mode} {
  set net [$iterm getNet]
  set inversions 0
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
        return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
      }
    }
  }
  return [list none $inversions]
}

# domain of a clock pin in functional mode, or its root and inversions from
# test_clk in test mode
proc clock_of {iterm mode} {
  global clock_roots
  lassign [clock_trace $iterm $mode] root inversions
  if {$mode eq "test"} {
    return [list $root $inversions]
  }
  if {$root eq "none"} {
    return unclocked
  }
  if {[info exists clock_roots($root)]} {
    return $clock_roots($root)
  }
  return "unknown ($root)"
}

# the next chain element behind a net, through buffers and inverters
proc chain_loads {net} {
  global latch_master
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
      if {$pin eq "SCD" || ($master eq $latch_master && $pin eq "D")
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

# Tell a flop, latch or clock gate by its clock or gate pin. The sequential
# flag of a master is set only where the router has linked Liberty, and a
# design read from LEF and DEF alone has it clear on every cell. Where the flag
# is set, a sequential cell without such a pin stops the run.
proc sequential {master} {
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      set clocked 1
    }
  }
  if {[$master isSequential] && !$clocked} {
    error "[$master getName] is sequential but has no CLK, GATE or GATE_N pin"
  }
  return $clocked
}

# Walk back from a flop's asynchronous reset and set pins to the rst_n pad,
# through combinational cells and through the reset and set pins of the flops
# and latches on the way (the reset synchronizers). A pin tied off never
# reaches the pad. The walk ends only when the pad is found or the whole cone
# is seen, because a cut-off walk would read as a flop without reset.
proc reset_by_rst_n {inst} {
  global reset_pad
  if {[[ord::get_db_block] findInst $reset_pad] eq "NULL"} {
    error "no $reset_pad to trace the chain ends' reset to"
  }
  set seen [dict create]
  set nets {}
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $seen [$iterm getNet]]} {
      dict set seen [$iterm getNet] 1
      lappend nets [$iterm getNet]
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set driver [driver_of [lindex $nets $index]]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[$source getName] eq $reset_pad} {
      return 1
    }
    set master [$source getMaster]
    if {![$master isCore]} {
      continue
    }
    if {[sequential $master]} {
      set inputs {RESET_B SET_B}
    } else {
      set inputs {}
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName]
        }
      }
    }
    foreach pin $inputs {
      set iterm [$source findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $seen [$iterm getNet]]} {
        continue
      }
      dict set seen [$iterm getNet] 1
      lappend nets [$iterm getNet]
    }
  }
  return 0
}

proc tied_high {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tiehi* $master]} {
      return 1
    }
    if {[cell_kind $master] ne "buffer"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# scan: every rising-edge flop has its scan twin. Falling-edge flops are left
# out of scan on purpose, since their scan enable could not settle in half a
# test clock. Spare flops stay out too, and check_spares.tcl counts them.
set scan_flops 0
set plain_flops 0
set falling_plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $spare_pattern [$inst getName]]} {
    continue
  }
  if {[info exists scan_twins([$master getName])]} {
    lassign [clock_trace [$inst findITerm CLK] func] root inversions
    if {$inversions % 2} {
      incr falling_plain
      continue
    }
    incr plain_flops
    if {$plain_flops <= 10} {
      fault "[$inst getName] is a [$master getName] without scan"
    }
  } elseif {[lsearch -exact [array get scan_twins] [$master getName]] >= 0} {
    incr scan_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops rising-edge flops without scan, $falling_plain falling-edge flops left out"
if {$scan_flops == 0} {
  fault "no scan flops"
}

# last stage of each synchronizer
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> prefix index]} {
    if {![info exists last_stage($prefix)] || $index > $last_stage($prefix)} {
      set last_stage($prefix) $index
    }
  }
}

# scan chains: six, each from its scan_in pad to its scan_out pad
set chained 0
set lengths {}
for {set port 0} {$port < $chain_count} {incr port} {
  set pad [$block findInst u_pad_scan_in_$port]
  if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
    fault "scan chain $port: no scan_in\[$port\] pad or core-side net"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set elements {}
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set last [expr {[llength $elements] > 0 ? [[lindex $elements end] getName] : "scan_in\[$port\]"}]
      fault "scan chain $port: broken behind $last, which feeds [llength $loads] scan inputs"
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "c2p"} {
      set end [$inst getName]
      break
    }
    if {[lsearch -exact $elements $inst] >= 0} {
      fault "scan chain $port: loops at [$inst getName]"
      break
    }
    lappend elements $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fault "scan chain $port: broken at [$inst getName], whose Q is open"
      break
    }
  }

  # each element's domain and edge; a lock-up latch at each change of either
  set flops 0
  set latches 0
  set domains {}
  set previous ""
  set pending_latch ""
  foreach inst $elements {
    if {[[$inst getMaster] getName] eq $latch_master} {
      incr latches
      if {![tied_high [$inst findITerm RESET_B]]} {
        fault "scan chain $port: lock-up latch [$inst getName] has RESET_B not tied high"
      }
      if {$previous ne "" && [clock_of [$inst findITerm GATE_N] func] ne $domain} {
        fault "scan chain $port: lock-up latch [$inst getName] is not clocked in $domain"
      }
      set pending_latch $inst
      continue
    }
    if {$pending_latch ne ""} {
      lassign [clock_of [$pending_latch findITerm GATE_N] test] latch_root latch_inversions
    }
    incr flops
    set clock_pin [$inst findITerm CLK]
    set next_domain [clock_of $clock_pin func]
    lassign [clock_of $clock_pin test] test_root inversions
    set next_edge [expr {$inversions % 2 ? "falling" : "rising"}]
    if {$test_root ne "$test_clock_pad/p2c"} {
      fault "scan chain $port: [$inst getName] does not shift on test_clk"
    }
    if {$previous ne "" && $edge eq "rising" && $next_edge eq "falling"} {
      fault "scan chain $port: falling-edge [$inst getName] follows rising-edge [$previous getName] and shifts in the same cycle"
    } elseif {$previous ne "" && ($next_domain ne $domain || $next_edge ne $edge) && $pending_latch eq ""} {
      fault "scan chain $port: no lock-up latch between [$previous getName] ($domain, $edge) and [$inst getName] ($next_domain, $next_edge)"
    } elseif {$pending_latch ne "" && $latch_inversions % 2 != $inversions % 2} {
      fault "scan chain $port: lock-up latch [$pending_latch getName] opens on the wrong phase for [$inst getName]"
    }
    if {[lindex $domains end] ne $next_domain} {
      lappend domains $next_domain
    }
    set previous $inst
    set domain $next_domain
    set edge $next_edge
    set pending_latch ""
  }
  incr chained $flops
  lappend lengths $flops

  # every synchronizer stage but the last shifts into its own next stage
  foreach inst $elements next [lrange $elements 1 end] {
    if {![regexp $stage_pattern [$inst getName] -> prefix index] || $index >= $last_stage($prefix)} {
      continue
    }
    if {$next eq "" || ![regexp $stage_pattern [$next getName] -> next_prefix next_index]
        || $next_prefix ne $prefix || $next_index != $index + 1} {
      set into [expr {$next eq "" ? "the chain's end" : [$next getName]}]
      fault "scan chain $port: synchronizer stage [$inst getName] shifts into $into, not its own next stage"
    }
  }
  if {$previous ne "" && [regexp $first_stage_pattern [$previous getName]]} {
    fault "scan chain $port: ends on the synchronizer first stage [$previous getName]"
  }
  if {$previous ne "" && [reset_by_rst_n $previous]} {
    puts "scan chain $port: ends on [$previous getName], which rst_n resets"
  } elseif {$previous ne ""} {
    fault "scan chain $port: ends on [$previous getName], which rst_n does not reset"
  }
  if {$end ne "" && $end ne "u_pad_scan_out_$port"} {
    fault "scan chain $port: ends at $end, not at u_pad_scan_out_$port"
  }
  puts "scan chain $port: $flops flops, $latches lock-up latches, [join $domains { > }], to [expr {$end eq {} ? {no pad} : $end}]"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: $chained of $scan_flops scan flops in chains of $shortest to $longest"
  if {$longest - $shortest > 1} {
    fault "scan chains are unbalanced, $shortest to $longest flops"
  }
}
if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] scan flops are outside the chains"
}

# supplies: every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr unconnected
        if {$unconnected <= 10} {
          fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
puts "supplies: $unconnected supply pins off their nets"

# routing layers: signals on Metal1 to Metal5, with tracks on the cells' grid
set tech [$db getTech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $signal_layers {
  if {[lsearch -exact $allowed $layer] < 0} {
    fault "signal layer $layer is outside Metal1 to Metal5"
  }
}
foreach layer_name $track_layers {
  set grid_found 0
  foreach track [$block getTrackGrids] {
    if {[[$track getTechLayer] getName] eq $layer_name} {
      set grid_found 1
    }
  }
  if {!$grid_found} {
    fault "no routing tracks on $layer_name"
  }
}
set high_wires 0
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {TopMetal} $line]} {
    incr high_wires
  }
}
close $def
set high_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [lsearch -exact $allowed [$layer getName]] < 0} {
        incr high_ports
        if {$high_ports <= 10} {
          fault "signal port [$bterm getName] is drawn on [$layer getName], above Metal5"
        }
      }
    }
  }
}
puts "routing: signal layers [join $signal_layers { to }], $high_wires signal wires and $high_ports signal port shapes above Metal5"
if {$high_wires > 0} {
  fault "$high_wires signal wires above Metal5"
}

if {$faults > 0} {
  puts "Floorplan check: FAILED, $faults faults"
  exit 1
}
puts "Floorplan check: passed"
