# Clock tree

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# read the placed design in every mode at both corners
define_corners slow fast
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $results/5_2_place.odb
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

proc timing_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-12s %-16s %9s %10s %7s %9s %9s %7s" scene group "WNS (ns)" "TNS (ns)" failing \
    "hold (ns)" "THS (ns)" failing]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set rows [dict create]
    foreach delay {max min} {
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [expr {[$path slack] * 1e9}]
        set key [list $group $delay]
        if {![dict exists $rows $key]} {
          dict set rows $key [list $slack 0.0 0]
        }
        lassign [dict get $rows $key] worst total failing
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
        dict set rows $key [list [expr {min($worst, $slack)}] $total $failing]
      }
    }
    foreach group [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]] {
      set line [list $scene $group]
      foreach delay {max min} {
        if {[dict exists $rows [list $group $delay]]} {
          lassign [dict get $rows [list $group $delay]] worst total failing
          lappend line [format %.3f $worst] [format %.3f $total] $failing
        } else {
          lappend line - - -
        }
      }
      puts $summary [format "%-12s %-16s %9s %10s %7s %9s %9s %7s" {*}$line]
    }
  }
  close $summary
  set channel [open $file]
  puts [string trimright [read $channel]]
  close $channel
}

# build a tree for every clock
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew
repair_clock_nets
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# Source the constraints again with the tree in place, so that the port
# budgets count from the mean clock arrival of this tree.
set ::clock_tree_built 1
foreach mode $timing_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
estimate_parasitics -placement

# Buffer the SRAM clock gates
# The tree leaves each SRAM's clock gate where its leaf ends, up to 300 um from
# the macro, and the gate cell alone drove that wire with a slew of 1.2 ns and
# 0.85 ns of delay. A strong buffer at the gate takes the SRAM clock pin about
# 0.5 ns earlier, which helps both the hold of its input pins and the setup of
# its read data.
set sram_clock_buffer sg13g2_buf_8
set buffered_nets [dict create]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq "" || ![string match *lgcp* [get_property [get_property $driver instance] ref_name]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $driver]]
    if {[dict exists $buffered_nets $net]} {
      continue
    }
    set name sram_clock_buffer_[dict size $buffered_nets]
    set gate [$block findInst [get_full_name [get_property $driver instance]]]
    insert_buffer -net $net -buffer_cell $sram_clock_buffer -buffer_name $name -net_name ${name}_net \
      -location [lmap value [$gate getLocation] {expr {$value / 1000.0}}]
    set_dont_touch [get_cells $name*]
    dict set buffered_nets $net 1
  }
}
puts "Buffered [dict size $buffered_nets] SRAM clock gates with $sram_clock_buffer"
estimate_parasitics -placement

# Take the SRAM clock gates off their leaves
# The SRAM's internal clock latency shows up as a hold time of 0.3 ns (fast
# corner) to 0.9 ns (slow corner) on every input pin, and the tree balanced
# each SRAM clock pin about 0.1 ns after the registers that launch into it, so
# hold repair padded every address, data and BIST pin. Each SRAM clock gate
# instead takes its clock from the tree node, upstream on its own path and of
# the same polarity, that arrives nearest to sram_clock_advance before its
# present leaf. The SRAM then clocks earlier than the registers around it: its
# input pins gain that much hold and lose that much setup, and its read data
# gains that much setup.
proc clock_chain {pin} {
  # drivers from the pin up to the clock root, each with its inversion
  set chain {}
  set p $pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $p] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_lib_cells -of_objects [get_property $driver instance]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    lappend chain [list $driver [get_property $cell is_inverter]]
    set p [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
  }
  return $chain
}
set tapped 0
set tapped_gates [dict create]
# loads of each tree node, so that no tap takes one over its fanout limit
set tap_loads [dict create]
set tap_table [open $results/6_cts_sram_taps.txt w]
puts $tap_table [format "%-60s %-36s %-36s %8s %8s" "clock gate or mux pin" "leaf" "new tap" "leaf ns" "tap ns"]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    # SRAM clock pin <- gate buffer <- clock gate
    set gate_pin ""
    set p $pin
    for {set i 0} {$i < 3} {incr i} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $p] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set instance [get_property $driver instance]
      if {[string match *lgcp* [get_property $instance ref_name]]} {
        set gate_pin [get_pins -of_objects $instance -filter "lib_pin_name == CLK"]
        break
      }
      set p [get_pins -of_objects $instance -filter "direction == input"]
    }
    if {$gate_pin eq ""} {
      puts "SRAM clock tap: [get_full_name $pin] has no clock gate within two cells, left on its leaf"
      continue
    }
    if {$sram_clock_advance <= 0} {
      continue
    }
    # A clock gate behind a clock mux is advanced at each of the mux's inputs
    set targets [list $gate_pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $gate_pin] -filter "direction == output"]
    if {$driver ne "" && [string match *mux2* [get_property [get_property $driver instance] ref_name]]} {
      set targets [lmap name {A0 A1} {get_pins -of_objects [get_property $driver instance] -filter "lib_pin_name == $name"}]
    }
    foreach target $targets {
      if {[dict exists $tapped_gates [get_full_name $target]]} {
        continue
      }
      dict set tapped_gates [get_full_name $target] 1
      set chain [clock_chain $target]
      if {[llength $chain] < 2} {
        continue
      }
      set leaf_arrival [get_property [lindex $chain 0 0] arrival_max_rise]
      set best ""
      set best_arrival $leaf_arrival
      set inversions 0
      for {set k 1} {$k < [llength $chain]} {incr k} {
        incr inversions [lindex $chain [expr {$k - 1}] 1]
        if {$inversions % 2} {
          continue
        }
        set candidate [lindex $chain $k 0]
        set candidate_net [get_full_name [get_nets -of_objects $candidate]]
        if {![dict exists $tap_loads $candidate_net]} {
          dict set tap_loads $candidate_net [llength [get_pins -of_objects [get_nets -of_objects $candidate] \
            -filter "direction == input"]]
        }
        if {[dict get $tap_loads $candidate_net] >= $clock_max_fanout} {
          continue
        }
        set arrival [get_property $candidate arrival_max_rise]
        if {abs($leaf_arrival - $sram_clock_advance - $arrival) < abs($leaf_arrival - $sram_clock_advance - $best_arrival)} {
          set best $candidate
          set best_arrival $arrival
        }
      }
      if {$best eq ""} {
        continue
      }
      set instance [$block findInst [get_full_name [get_property $target instance]]]
      set iterm [$instance findITerm [get_property $target lib_pin_name]]
      set leaf_name [[$iterm getNet] getName]
      set tap_net [$block findNet [get_full_name [get_nets -of_objects $best]]]
      dict incr tap_loads [$tap_net getName]
      $iterm disconnect
      $iterm connect $tap_net
      puts $tap_table [format "%-60s %-36s %-36s %8.3f %8.3f" [get_full_name $target] $leaf_name [$tap_net getName] \
        $leaf_arrival $best_arrival]
      incr tapped
    }
  }
}
close $tap_table
puts "Took $tapped SRAM clock gate and clock mux pins off their leaves"
estimate_parasitics -placement

# SRAM clock branches
# The SRAM Liberty gives its clock pins no insertion delay, so the tree
# balances them with the registers, and the macro's internal clock latency
# shows up as a hold time of 0.85 to 0.93 ns on every input pin. Move the
# launching registers late instead: where all the registers that launch into
# SRAM pins hang below one clock gate, delay that gate's whole branch at its
# output, as far as the branch's own setup paths to the rest of the chip
# allow. A branch on a clock root is left to hold repair.
proc is_buffer_cell {instance} {
  set cell [get_lib_cells -of_objects $instance]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc branch_root {clock_pin} {
  set pin $clock_pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq "" || ![is_buffer_cell [get_property $driver instance]]} {
      return $driver
    }
    set pin [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
  }
}

proc branch_sinks {root} {
  set sinks {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set instance [get_property $load instance]
        if {[is_buffer_cell $instance]} {
          lappend next [get_pins -of_objects $instance -filter "direction == output"]
        } else {
          lappend sinks $instance
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc worst_into {delay pins} {
  set worst 1e30
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay $delay -scenes [get_name $scene] -to $pins -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
  }
  return $worst
}

# worst slack of the paths that leave (from) or enter (to) a branch
proc worst_crossing {delay direction cells inside} {
  set worst 1e30
  set far [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay $delay -scenes [get_name $scene] -$direction $cells \
                    -group_path_count 50000 -endpoint_path_count 4] {
      set pin [get_property $path $far]
      if {![catch {get_full_name [get_property $pin instance]} name] && [dict exists $inside $name]} {
        continue
      }
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
  }
  return $worst
}

# group the SRAM input pins by the branch root of the registers that launch into them
set register_clocks [all_registers -clock_pins]
set branch_pins [dict create]
set branch_launch [dict create]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      # A register on a clock that the mode stops is reached at its output
      if {[catch {get_property $start instance} instance] || [get_property $instance ref_name] eq $sram_master} {
        continue
      }
      set clock_pin ""
      foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
        if {[lsearch -exact $register_clocks $candidate] >= 0} {
          set clock_pin $candidate
        }
      }
      if {$clock_pin eq ""} {
        continue
      }
      set root [branch_root $clock_pin]
      if {$root eq ""} {
        continue
      }
      set root_name [get_full_name $root]
      dict lappend branch_pins $root_name [get_full_name $pin]
      dict set branch_launch $root_name [get_full_name $instance] 1
    }
  }
}

set branch_table [open $results/6_cts_branches.txt w]
proc slack_text {value} {
  expr {$value > 1e20 ? "-" : [format %.3f $value]}
}
puts $branch_table "Hold is the worst at the branch's SRAM pins, setup the worst of paths that leave the"
puts $branch_table "branch, entry the worst hold of paths that enter it, each over every scene."
puts $branch_table [format "%-44s %-8s %6s %6s %5s %9s %9s %9s %9s %9s %9s  %s" branch pins moved launch cells \
  "hold (ns)" after "setup" after "entry" after note]
# Without a cap, the BIST branch delay missed sign-off's port skew bound and
# the core reset's recovery into the collars (Respin layout flow record);
# capped at one cell below, sign-off's slack and clocks checks pass.
set sram_branch_delay 1
set branch_cell sg13g2_dlygate4sd3_1
set branch_setup_reserve 0.30
# At most this many delay cells per branch; one cell (about 0.56 ns at the
# slow corner) keeps the collars inside sign-off's port skew bound.
set branch_max_cells 1
set branch_count 0
dict for {root_name pin_names} $branch_pins {
  set root [get_pins $root_name]
  set pins [get_pins [lsort -unique $pin_names]]
  set kinds [lsort -unique [lmap name $pin_names {regsub {\[.*} [lindex [split $name /] end] ""}]]
  set sinks [branch_sinks $root]
  set inside [dict create]
  foreach sink $sinks {
    dict set inside [get_full_name $sink] 1
  }
  set hold_before [worst_into min $pins]
  set setup_before [worst_crossing max from $sinks $inside]
  set entry_before [worst_crossing min to $sinks $inside]
  set entry_after $entry_before
  set hold_after $hold_before
  set setup_after $setup_before
  set added 0
  set root_cell [get_name [get_lib_cells -of_objects [get_property $root instance]]]
  if {![string match *lgcp* $root_cell]} {
    set note "root is $root_cell, left to hold repair"
  } elseif {!$sram_branch_delay} {
    set note "branch delay off"
  } elseif {$hold_before >= $hold_margin} {
    set note "meets hold"
  } else {
    # Add one delay cell at a time at the gate output and time again
    set net [get_nets -of_objects $root]
    set instance [[ord::get_db_block] findInst [get_full_name [get_property $root instance]]]
    set location [$instance getLocation]
    set note "limited by setup"
    while {$hold_after < $hold_margin && $added < $branch_max_cells} {
      set name branch_delay_${branch_count}_$added
      insert_buffer -net [get_name $net] -buffer_cell $branch_cell -buffer_name $name \
        -net_name ${name}_net -location [lmap value $location {expr {$value / 1000.0}}]
      incr added
      estimate_parasitics -placement
      set hold_try [worst_into min $pins]
      set setup_try [worst_crossing max from $sinks $inside]
      if {$setup_try < $branch_setup_reserve} {
        remove_buffers [get_cells $name*]
        incr added -1
        estimate_parasitics -placement
        break
      }
      set hold_after $hold_try
      set setup_after $setup_try
    }
    if {$hold_after >= $hold_margin} {
      set note "meets hold"
    }
    if {$added > 0} {
      set_dont_touch [get_cells branch_delay_${branch_count}_*]
    }
    set entry_after [worst_crossing min to $sinks $inside]
  }
  set kind [expr {[lsearch -not -glob $kinds *BIST*] < 0 ? "bist" : "function"}]
  puts $branch_table [format "%-44s %-8s %6d %6d %5d %9s %9s %9s %9s %9s %9s  %s" $root_name $kind \
    [llength $sinks] [dict size [dict get $branch_launch $root_name]] $added [slack_text $hold_before] \
    [slack_text $hold_after] [slack_text $setup_before] [slack_text $setup_after] [slack_text $entry_before] \
    [slack_text $entry_after] $note]
  incr branch_count
}
close $branch_table
set channel [open $results/6_cts_branches.txt]
puts [string trimright [read $channel]]
close $channel

puts "Timing before repair"
timing_summary $results/6_cts_before.txt

# repair setup and hold in every mode at both corners
repair_timing -setup -setup_margin $setup_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# report
estimate_parasitics -placement
puts "Timing after repair"
timing_summary $results/6_cts_timing.txt

# Report the transmit clock at each PHY and the SRAM clock pins against the
# registers that capture their read data. The PHYs time TX_DATA from TX_CLK,
# so each TX_CLK must be a sink of the clk_tx tree.
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r \[0-9.]+:(\[0-9.]+)" $text -> late]} {
    return $late
  }
  return ""
}
set balance [open $results/6_cts_balance.txt w]
puts $balance [format "%-52s %-9s %12s %12s %10s" "clock pin" clock "pin (ns)" "sinks (ns)" "gap (ns)"]
set tx_arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk_tx -edge_triggered] {
  if {![get_property [get_property $pin instance] is_macro]} {
    set arrival [late_arrival $pin clk_tx]
    if {$arrival ne ""} {
      lappend tx_arrivals $arrival
    }
  }
}
set tx_mean [expr {[tcl::mathop::+ {*}$tx_arrivals] / [llength $tx_arrivals]}]
foreach phy [concat u_phy_host [lmap drive {0 1 2 3} {string cat u_phy_drive $drive}]] {
  set arrival [late_arrival [get_pins $phy/TX_CLK] clk_tx]
  if {$arrival eq ""} {
    error "$phy/TX_CLK is not reached by clk_tx"
  }
  puts $balance [format "%-52s %-9s %12.3f %12.3f %10.3f" $phy/TX_CLK clk_tx $arrival $tx_mean [expr {$arrival - $tx_mean}]]
}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set name [get_full_name $sram]
  set clock [expr {[string match *u_rx_buffer* $name] ? "clk_core" : "clk_tx"}]
  set wrapper [string range $name 0 [string last . $name]]
  set captures {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/B_DOUT*]] -filter "direction == input"] {
    set flop [get_full_name [get_property $load instance]]
    if {[string first $wrapper $flop] == 0 && $flop ne $name && [get_property $load lib_pin_name] eq "D"} {
      set capture [late_arrival [get_pins $flop/CLK] $clock]
      if {$capture ne ""} {
        lappend captures $capture
      }
    }
  }
  set arrival [late_arrival [get_pins $name/B_CLK] $clock]
  if {$arrival eq "" || [llength $captures] == 0} {
    error "$name/B_CLK or its capture registers are not reached by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  puts $balance [format "%-52s %-9s %12.3f %12.3f %10.3f" $name/B_CLK $clock $arrival $mean [expr {$arrival - $mean}]]
}
close $balance
set channel [open $results/6_cts_balance.txt]
puts [string trimright [read $channel]]
close $channel

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_cts_limits.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $results/6_cts_paths.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded > $results/6_cts_hold_paths.txt

write_db $results/6_cts.odb
write_def $results/6_cts.def
write_verilog $results/6_cts.v
