# Scan chain stitching

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $results/5_1_gplace.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count   6
set latch_master  sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set tie_high_pin  L_HI
set test_clock_pad u_pad_test_clk
set reset_pad     u_pad_rst_n

# functional source of each clock domain; the gated BIST clock traces to clk_core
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

# The domains follow one another across the floorplan: SPI and the host link
# on the west, the core in the middle, then the drive links on the east from
# north to south with the transmit logic between them. A cut between two
# chains then falls inside one region.
set domain_order {clk_spi clk_rx_host clk_core clk_rx_drive0 clk_rx_drive1 clk_tx clk_rx_drive2 clk_rx_drive3}

# flops of the synchronizer and reset_synchronizer wrappers: instance and stage
set stage_pattern {^(.*\.stage)\\?\[([0-9]+)\\?\]}
set first_stage_pattern {\.stage\\?\[0\\?\]}

# reset trace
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
  while {1} {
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
}

# Walk back from a clock pin. In functional mode every clock mux passes A0. In
# test mode a mux whose A1 comes from test_clk passes A1, and the inversions on
# that path give the edge on which the flop shifts.
proc trace_clock {iterm mode} {
  set net [$iterm getNet]
  set inversions 0
  set nets {}
  while {$net ne "NULL"} {
    lappend nets [list $net $inversions]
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
        return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions $nets]
      }
    }
  }
  return [list "" $inversions $nets]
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Classify every scan flop by domain and shift edge. The flops that the swap
# left plain (the falling-edge ones) stay out of the chains.
set flops {}
set plain 0
foreach inst [$block getInsts] {
  if {[info exists scan_twins([[$inst getMaster] getName])]} {
    incr plain
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [trace_clock $clock_pin func] root
  if {![info exists clock_roots($root)]} {
    error "[$inst getName]: clock traces to '$root', which is no known domain"
  }
  lassign [trace_clock $clock_pin test] test_root inversions nets
  if {$test_root ne "$test_clock_pad/p2c"} {
    error "[$inst getName]: in test mode the clock traces to '$test_root', not to test_clk"
  }
  set name [$inst getName]
  set domain($name) $clock_roots($root)
  set gate($name) ""
  foreach entry [lindex [trace_clock $clock_pin func] 2] {
    set driver [driver_of [lindex $entry 0]]
    if {$driver ne "" && [cell_kind [[[$driver getInst] getMaster] getName]] eq "gate"} {
      set gate($name) [[$driver getInst] getName]
      break
    }
  }
  set falling($name) [expr {$inversions % 2}]
  set where($name) [center $inst]

  # nets of the flop's clock, each with its inversions from test_clk
  set clock_nets($name) {}
  foreach entry $nets {
    lassign $entry net passed
    lappend clock_nets($name) [list $net [expr {($inversions - $passed) % 2}]]
  }
  lappend flops $name
}

# A clock gate with this many scan flops or more behind it gets a part of the
# chains of its own, behind its root's domain, with lock-up latches where the
# chains enter and leave it. The clock tree stage delays such a branch as a
# whole (the BIST sequencer and collars in front of the SRAMs), and a lock-up
# latch covers that delay in shift where a hold cell chain would be needed on
# every hop between the branch and its neighbours.
set own_branch_flops 500
foreach name $flops {
  if {$gate($name) ne ""} {
    lappend gate_flops($gate($name)) $name
  }
}
foreach name [array names gate_flops] {
  if {[llength $gate_flops($name)] < $own_branch_flops} {
    continue
  }
  set root_domain $domain([lindex $gate_flops($name) 0])
  set branch_domain $root_domain/$name
  foreach flop $gate_flops($name) {
    set domain($flop) $branch_domain
  }
  set position [lsearch -exact $domain_order $root_domain]
  set domain_order [linsert $domain_order [expr {$position + 1}] $branch_domain]
  puts "Scan flops behind $name: [llength $gate_flops($name)], stitched as $branch_domain"
}

# Keep the stages of each synchronizer together, first to last, so that every
# stage but the last shifts into its own next stage and into nothing else. The
# crossings check fails a first stage that feeds a lock-up latch or another flop.
foreach name $flops {
  set unit($name) [list $name]
  if {[regexp $stage_pattern $name -> prefix index]} {
    lappend stages($prefix) [list $index $name]
  }
}
foreach prefix [array names stages] {
  set names {}
  foreach entry [lsort -integer -index 0 $stages($prefix)] {
    lassign $entry index name
    if {$index != [llength $names]} {
      error "$prefix: stage [llength $names] of the synchronizer is no scan flop"
    }
    set first [lindex $names 0]
    if {$names ne {} && ($domain($name) ne $domain($first) || $falling($name) != $falling($first))} {
      error "$name: not clocked like $first"
    }
    lappend names $name
  }

  # Stitching the stages last first is the bad case of the check at the end.
  if {[info exists ::env(SCAN_REVERSE_SYNCHRONIZERS)]} {
    set names [lreverse $names]
  }
  foreach name $names {
    unset unit($name)
  }
  set unit([lindex $names 0]) $names
}
puts "Stitching [llength $flops] scan flops, [array size stages] synchronizers among them, leaving out $plain flops without scan"
foreach name $flops {
  if {[info exists unit($name)]} {
    lappend members($domain($name)) $name
  }
}
foreach name [array names members] {
  if {[lsearch -exact $domain_order $name] < 0} {
    error "domain $name is missing from the chain order"
  }
}

# Order each domain in serpentine bands. The band height suits the domain's
# spread, and of the four ways through the bands the one that starts nearest
# the previous domain's last flop is taken.
proc band_order {names start} {
  global where row_height
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $names {
    lappend xs [lindex $where($name) 0]
    lappend ys [lindex $where($name) 1]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x1 - $x0 + 1) * ($y1 - $y0 + 1)}]
  set band [expr {max($row_height * $dbu, sqrt(3.0 * $area / [llength $names]))}]
  array set bands {}
  foreach name $names {
    lappend bands([expr {int(([lindex $where($name) 1] - $y0) / $band)}]) $name
  }
  set band_list [lsort -integer [array names bands]]
  set best ""
  foreach upward {1 0} {
    foreach rightward {1 0} {
      set order {}
      set forward $rightward
      foreach index [expr {$upward ? $band_list : [lreverse $band_list]}] {
        set row {}
        foreach name $bands($index) {
          lappend row [list [lindex $where($name) 0] $name]
        }
        set row [lsort -integer -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
        foreach entry $row {
          lappend order [lindex $entry 1]
        }
        set forward [expr {!$forward}]
      }
      set gap [distance $start $where([lindex $order 0])]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set best_order $order
      }
    }
  }
  return $best_order
}

# Fall-edge flops start the first chain. Behind a rise-edge flop a fall-edge
# flop would take the same bit half a cycle later, and no latch between them
# can hold the old bit without racing the falling edge. Ahead of the rise-edge
# flops it shifts in its own cycle.
set sequence {}
foreach name $domain_order {
  foreach flop [expr {[info exists members($name)] ? $members($name) : {}}] {
    if {$falling($flop)} {
      lappend sequence $flop
    }
  }
}
set start [center [$block findInst u_pad_scan_in_0]]
if {[llength $sequence] > 0} {
  set start $where([lindex $unit([lindex $sequence end]) end])
}
foreach name $domain_order {
  if {![info exists members($name)]} {
    continue
  }
  set rising {}
  foreach flop $members($name) {
    if {!$falling($flop)} {
      lappend rising $flop
    }
  }
  lappend sequence {*}[band_order $rising $start]
  set start $where([lindex $unit([lindex $sequence end]) end])
}

# Cut into chains of equal length. A synchronizer must not straddle a cut, so
# there the chain ends with the nearest lone flops behind the synchronizer, or
# else with the synchronizer, and the nearest lone flops in front of it open the
# next chain. Either way they are of the synchronizer's domain and edge, so no
# lock-up latch is added.
proc lone_flop_like {name leader} {
  global unit domain falling stage_pattern
  return [expr {[info exists unit($name)] && [llength $unit($name)] == 1 && ![regexp $stage_pattern $name]
    && $domain($name) eq $domain($leader) && $falling($name) == $falling($leader)}]
}
set total [llength $flops]
set chains {}
set index 0
for {set number 0} {$number < $chain_count} {incr number} {
  set length [expr {$total / $chain_count + ($number < $total % $chain_count ? 1 : 0)}]
  set chain {}
  while {[llength $chain] < $length} {
    set leader [lindex $sequence $index]
    set space [expr {$length - [llength $chain]}]
    if {[llength $unit($leader)] <= $space} {
      lappend chain {*}$unit($leader)
      incr index
      continue
    }

    # end the chain with flops from behind
    set found {}
    for {set later [expr {$index + 1}]} {[llength $found] < $space && $later < [llength $sequence]} {incr later} {
      if {[lone_flop_like [lindex $sequence $later] $leader]} {
        lappend found $later
      }
    }
    if {[llength $found] == $space} {
      foreach later $found {
        lappend chain [lindex $sequence $later]
      }
      foreach later [lreverse $found] {
        set sequence [lreplace $sequence $later $later]
      }
      puts "Ended scan chain $number with $space flops from behind $leader"
      continue
    }

    # or hand on the nearest in front
    set count [expr {[llength $unit($leader)] - $space}]
    set found {}
    for {set earlier [expr {[llength $chain] - 1}]} {[llength $found] < $count && $earlier >= 0} {incr earlier -1} {
      if {[lone_flop_like [lindex $chain $earlier] $leader]} {
        lappend found $earlier
      }
    }
    if {[llength $found] < $count} {
      error "no flops of $domain($leader) can end scan chain $number beside $leader"
    }
    set handed {}
    foreach earlier $found {
      set handed [linsert $handed 0 [lindex $chain $earlier]]
      set chain [lreplace $chain $earlier $earlier]
    }
    lappend chain {*}$unit($leader)
    set sequence [lreplace $sequence $index $index {*}$handed]
    puts "Ended scan chain $number with $leader and handed $count flops on"
  }
  lappend chains $chain
}

# End every chain on a flop that rst_n resets, so that scan_out is known from
# reset on in functional mode. The nearest lone flop of the last flop's domain
# and edge moves to the end, which needs no lock-up latch. Ending the chains
# on flops without reset is the bad case of the check at the end.
set want_reset [expr {![info exists ::env(SCAN_UNRESET_CHAIN_ENDS)]}]
set reordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[reset_by_rst_n [$block findInst $last]] == $want_reset && ![regexp $first_stage_pattern $last]} {
    lappend reordered $chain
    continue
  }
  set found -1
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set name [lindex $chain $index]
    if {$domain($name) ne $domain($last) || $falling($name) != $falling($last)} {
      break
    }
    if {[lone_flop_like $name $last] && [reset_by_rst_n [$block findInst $name]] == $want_reset} {
      set found $index
      break
    }
  }
  if {$found < 0 && !$want_reset} {
    lappend reordered $chain
    continue
  }
  if {$found < 0} {
    error "scan chain [llength $reordered]: no lone flop of $domain($last) with reset can end it in place of $last"
  }
  set name [lindex $chain $found]
  puts "Ended scan chain [llength $reordered] on $name in place of $last"
  lappend reordered [concat [lreplace $chain $found $found] [list $name]]
}
set chains $reordered

# Give each chain the scan_in and scan_out pair nearest its ends.
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}
set ports {}
for {set port 0} {$port < $chain_count} {incr port} {
  lappend ports $port
  set in_pad($port) [$block findInst u_pad_scan_in_$port]
  set out_pad($port) [$block findInst u_pad_scan_out_$port]
  if {$in_pad($port) eq "NULL" || $out_pad($port) eq "NULL"} {
    error "missing scan pad for port $port"
  }
}
set best ""
foreach order [permutations $ports] {
  set cost 0
  foreach chain $chains port $order {
    incr cost [distance [center $in_pad($port)] $where([lindex $chain 0])]
    incr cost [distance [center $out_pad($port)] $where([lindex $chain end])]
  }
  if {$best eq "" || $cost < $best} {
    set best $cost
    set best_order $order
  }
}

# stitch, with the tie nets freed first
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set latch_cell [$db findMaster $latch_master]
set tie_cell   [$db findMaster $tie_high_master]
set old_out_nets {}

proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

foreach chain $chains port $best_order {
  set net [[$in_pad($port) findITerm p2c] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_core_$port]
    [$in_pad($port) findITerm p2c] connect $net
  }
  set previous ""
  set latches 0
  set wire [distance [center $in_pad($port)] $where([lindex $chain 0])]
  set crossed [list $domain([lindex $chain 0])]
  foreach name $chain {
    set inst [$block findInst $name]
    if {$previous ne "" && ($domain($name) ne $domain($previous) || $falling($name) != $falling($previous))} {
      set latch_name scan_lockup_${port}_$latches
      set latch [odb::dbInst_create $block $latch_cell $latch_name]
      set tie [odb::dbInst_create $block $tie_cell ${latch_name}_tie]
      set spot [[$block findInst $previous] getLocation]
      $latch setLocation {*}$spot
      $latch setPlacementStatus PLACED
      $tie setLocation {*}$spot
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${latch_name}_reset]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      # The latch opens while the next flop's clock pin is low, and takes that
      # phase from the clock tree of the flop before it.
      set gate_net ""
      foreach entry $clock_nets($previous) {
        if {[lindex $entry 1] == $falling($name)} {
          set gate_net [lindex $entry 0]
          break
        }
      }
      if {$gate_net eq ""} {
        error "no clock net of $previous has the phase of $name"
      }
      [$latch findITerm GATE_N] connect $gate_net
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $net
      incr latches
      if {$domain($name) ne $domain($previous)} {
        lappend crossed $domain($name)
      }
    }
    if {$previous ne ""} {
      incr wire [distance $where($previous) $where($name)]
    }
    # The capture registers at the SRAM pins are dont_touch; the scan input is
    # theirs to change all the same.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst]
    $inst setDoNotTouch $held
    set previous $name
  }
  set out_pin [$out_pad($port) findITerm c2p]
  if {[$out_pin getNet] ne "NULL"} {
    lappend old_out_nets [$out_pin getNet]
    $out_pin disconnect
  }
  $out_pin connect $net
  incr wire [distance [center $out_pad($port)] $where([lindex $chain end])]
  set line($port) [format "%-6s %7d %8d %10.1f  %s" scan_$port [llength $chain] $latches \
    [expr {$wire / 1000.0 / [[$db getTech] getDbUnitsPerMicron]}] [join $crossed " > "]]
}
puts [format "%-6s %7s %8s %10s  %s" chain length latches "wire (mm)" domains]
foreach port $ports {
  puts $line($port)
}

# remove the ties that held the scan data low until now
set removed 0
foreach net [$block getNets] {
  if {![string match scan_tie_* [$net getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    error "tie net [$net getName] still holds $loads scan inputs"
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr removed
}

# remove the constant that drove scan_out, with any buffers left driving nothing
set cleared 0
while {[llength $old_out_nets] > 0} {
  set net [lindex $old_out_nets 0]
  set old_out_nets [lrange $old_out_nets 1 end]
  if {[lsearch -exact [$block getNets] $net] < 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[cell_kind $master] ni {buffer inverter} && ![string match sg13g2_tie* $master]} {
      continue
    }
    set input ""
    if {[$inst findITerm A] ne "NULL"} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    incr cleared
    if {$input ne "" && $input ne "NULL"} {
      lappend old_out_nets $input
    }
  }
  odb::dbNet_destroy $net
}
puts "Removed $removed scan tie cells and $cleared cells of the old scan_out constant"

# Walk every chain from its scan_in pad. Each synchronizer stage but the last
# must shift into its own next stage and into nothing else.
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> prefix index]} {
    set stage_inst($prefix,$index) $inst
  }
}
set walked 0
set checked 0
set faults {}
set unreset_ends {}
foreach port $ports {
  set net [[$in_pad($port) findITerm p2c] getNet]
  set last_flop ""
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $latch_master)
          || ([string match u_pad_scan_out_* [$inst getName]] && $pin eq "c2p")} {
        lappend loads $inst
      }
    }
    if {[llength $loads] != 1} {
      error "scan chain $port: net [$net getName] feeds [llength $loads] scan inputs"
    }
    set inst [lindex $loads 0]
    set name [$inst getName]
    if {[string match u_pad_scan_out_* $name]} {
      if {$inst ne $out_pad($port)} {
        error "scan chain $port: ends at $name"
      }
      if {$last_flop eq ""} {
        error "scan chain $port: holds no flop"
      }
      if {[reset_by_rst_n $last_flop]} {
        puts "Scan chain $port ends on [$last_flop getName], which rst_n resets"
      } else {
        lappend unreset_ends "scan chain $port ends on [$last_flop getName], which rst_n does not reset"
      }
      break
    }
    if {[info exists visited($name)]} {
      error "scan chain $port: loops at $name"
    }
    set visited($name) 1
    set net [[$inst findITerm Q] getNet]
    if {[[$inst getMaster] getName] eq $latch_master} {
      continue
    }
    set last_flop $inst
    incr walked

    # the Q net of a stage with a stage after it
    if {![regexp $stage_pattern $name -> prefix index]
        || ![info exists stage_inst($prefix,[expr {$index + 1}])]} {
      continue
    }
    incr checked
    set next_stage $stage_inst($prefix,[expr {$index + 1}])
    set receivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $receivers [$iterm getInst]] < 0} {
        lappend receivers [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend receivers $bterm
    }
    if {$receivers ne [list $next_stage]} {
      set names {}
      foreach receiver $receivers {
        lappend names [$receiver getName]
      }
      lappend faults "$name feeds [join $names {, }]"
    }
  }
}
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 9] "\n"]
  error "[llength $faults] of $checked synchronizer stages do not shift into their own next stage alone"
}
if {[llength $unreset_ends] > 0} {
  puts [join $unreset_ends "\n"]
  error "[llength $unreset_ends] of [llength $ports] scan chains end on a flop that rst_n does not reset"
}
if {$walked != [llength $flops]} {
  error "the scan chains hold $walked of [llength $flops] scan flops"
}
puts "Checked $checked synchronizer stages on $walked scan flops in [llength $ports] chains: each shifts into its own next stage alone, and each chain ends on a flop that rst_n resets"

global_connect

write_db $results/5_1_stitch.odb
write_def $results/5_1_stitch.def
write_verilog $results/5_1_stitch.v
