# Clock skew and insertion delay

source flow/config.tcl
set def_file $::env(CLOCK_DEF)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set out_dir  $::env(CLOCK_DIR)

if {![file exists $def_file]} {
  puts "clock: FAIL, no layout at $def_file"
  exit 1
}

# read the layout at one corner
foreach lef $lef_files {
  read_lef $lef
}
switch $corner {
  slow {set libs $slow_lib_files}
  fast {set libs $fast_lib_files}
  default {
    puts "clock: FAIL, unknown corner $corner"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
puts "clock: reading $def_file at the $corner corner, $mode mode"
read_def $def_file

# The constraints propagate the clocks only once a tree is built.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  puts "clock: parasitics from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "clock: parasitics estimated from placement"
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "clock: propagated clocks"
} else {
  puts "clock: ideal clocks, so every latency is zero until the tree is built"
}

# Walk back from a net through buffers and inverters to the first other cell or port.
proc tree_cells {net} {
  global upstream
  set key [get_full_name $net]
  if {[info exists upstream($key)]} {
    return $upstream($key)
  }
  set upstream($key) {}
  set result {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$master ne "" && ([$master is_buffer] || [$master is_inverter])} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set input_net [get_nets -quiet -of_objects $input]
      set result [list [get_full_name $cell]]
      if {$input_net ne ""} {
        set result [concat $result [tree_cells $input_net]]
      }
    }
  }
  set upstream($key) $result
  return $result
}

# latency at each register clock pin, early from setup captures and late from hold captures
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -to [all_registers -data_pins] \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set clock [$end target_clk]
    set clock_path [$end target_clk_path]
    if {$clock eq "NULL" || $clock_path eq "NULL"} {
      continue
    }
    set key [get_name $clock],[get_full_name [$clock_path pin]]
    set latency [expr {[$end target_clk_delay] * 1e9}]
    if {![info exists early($key)] || $latency < $early($key)} {
      set early($key) $latency
    }
    if {![info exists late($key)] || $latency > $late($key)} {
      set late($key) $latency
    }
  }
}

# skew of launch and capture pairs, as the timer reports it
foreach check {setup hold} {
  set report_file $out_dir/skew_${mode}_${corner}_$check.txt
  report_clock_skew -$check -digits 3 > $report_file
  set report [open $report_file]
  set clock ""
  while {[gets $report line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] && $clock ne ""} {
      set pair_skew($clock,$check) $value
    }
  }
  close $report
}

# one row a clock
set latency_file [open $out_dir/latency_${mode}_${corner}.tsv w]
puts $latency_file "clock\tpin\tearly_ns\tlate_ns"
set header [format "%-14s %9s %8s %6s %7s %10s %10s %10s %9s %10s %9s" \
  clock registers buffers levels listed "early min" "late max" "late mean" spread "setup skew" "hold skew"]
puts "clock: $mode mode, $corner corner, latencies and skews in ns"
puts "clock: $header"
set summary [open $out_dir/clocks_${mode}_${corner}.txt w]
puts $summary $header
set faults 0
set clocked {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set registers [llength $pins]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    lappend clocked [get_full_name $cell]
  }
  if {$registers == 0} {
    puts "clock: $clock reaches no register"
    continue
  }
  array unset buffers
  set levels 0
  set listed 0
  set early_min ""
  set late_max ""
  set late_sum 0.0
  foreach pin $pins {
    set cells [tree_cells [get_nets -of_objects $pin]]
    foreach cell $cells {
      set buffers($cell) 1
    }
    set levels [expr {max($levels, [llength $cells])}]
    set key $clock,[get_full_name $pin]
    if {[info exists early($key)]} {
      incr listed
      puts $latency_file [format "%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] $early($key) $late($key)]
      if {$early_min eq "" || $early($key) < $early_min} {
        set early_min $early($key)
      }
      if {$late_max eq "" || $late($key) > $late_max} {
        set late_max $late($key)
      }
      set late_sum [expr {$late_sum + $late($key)}]
    }
  }
  set buffer_count [array size buffers]
  set setup_skew [expr {[info exists pair_skew($clock,setup)] ? $pair_skew($clock,setup) : "-"}]
  set hold_skew [expr {[info exists pair_skew($clock,hold)] ? $pair_skew($clock,hold) : "-"}]
  if {$listed > 0} {
    set row [format "%-14s %9d %8d %6d %7d %10.3f %10.3f %10.3f %9.3f %10s %9s" $clock $registers $buffer_count $levels \
      $listed $early_min $late_max [expr {$late_sum / $listed}] [expr {$late_max - $early_min}] $setup_skew $hold_skew]
  } else {
    set row [format "%-14s %9d %8d %6d %7d %10s %10s %10s %9s %10s %9s" $clock $registers $buffer_count $levels \
      0 - - - - $setup_skew $hold_skew]
  }
  puts "clock: $row"
  puts $summary $row
  if {$listed == 0} {
    puts "clock:   $clock times none of its registers in $mode mode"
  }
  if {$buffer_count == 0} {
    puts "clock: FAIL, $clock drives its $registers registers with no buffer"
    incr faults
  }
}
close $latency_file
close $summary
puts "clock: latencies are those of the listed registers, which end a timed path, each in $out_dir/latency_${mode}_${corner}.tsv"

# registers that no clock reaches, leaving out the PHYs, which only source
# clocks, and the spare flops, whose clock pins are tied until a metal-only
# change wires them
set unclocked 0
set spares_unclocked 0
array set has_clock {}
foreach name $clocked {
  set has_clock($name) 1
}
foreach cell [all_registers -edge_triggered -cells] {
  if {[lsearch -exact $phy_masters [get_property $cell ref_name]] >= 0} {
    continue
  }
  if {![info exists has_clock([get_full_name $cell])]} {
    if {[string match $spare_pattern [get_full_name $cell]]} {
      incr spares_unclocked
      continue
    }
    incr unclocked
    if {$unclocked <= 10} {
      puts "clock: FAIL, register [get_full_name $cell] has no clock"
    }
  }
}
puts "clock: $spares_unclocked spare flops ($spare_pattern) have tied clocks and are not timed"
if {$unclocked > 0} {
  puts "clock: FAIL, $unclocked registers have no clock"
  incr faults
}

if {$faults > 0} {
  puts "clock: FAILED, $faults faults"
  exit 1
}
puts "clock: passed"
