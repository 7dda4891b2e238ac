# SRAM clock pairs in bist mode
#
# In bist mode the macro reads on its BIST clock pin, while timing launches
# its read data from the functional clock pin (design review G3). For each
# SRAM port this reads both pins' clock arrival on the finished layout, and
# the worst setup and hold slack of the paths that leave the port's read data.
# The real launch moves by the difference, so the port fails where the setup
# slack less a later BIST clock, or the hold slack less an earlier one, drops
# below zero.

source flow/config.tcl
set_thread_count 2

foreach variable {PAIRS_DEF PAIRS_SPEF PAIRS_CORNER PAIRS_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "sram clock pairs: FAIL, $variable is not set"
    exit 1
  }
}
set def_file  $::env(PAIRS_DEF)
set spef_file $::env(PAIRS_SPEF)
set corner    $::env(PAIRS_CORNER)
set table     $::env(PAIRS_TABLE)
# a skew added to every BIST clock pin, for the check's bad case alone
set extra [expr {[info exists ::env(PAIRS_EXTRA_NS)] ? $::env(PAIRS_EXTRA_NS) : 0.0}]

foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "sram clock pairs: FAIL, no file $file"
    exit 1
  }
}
foreach lef $lef_files {
  read_lef $lef
}
switch $corner {
  slow {set libs $slow_lib_files}
  fast {set libs $fast_lib_files}
  default {
    puts "sram clock pairs: FAIL, unknown corner $corner"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/bist.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
# time the layout before any arrival is read
puts [format "sram clock pairs: worst setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

set out [open $table w]
puts $out [format "%-52s %-4s %9s %9s %9s %9s %9s %9s  %s" SRAM port "clk (ns)" "bist (ns)" "diff" \
  "setup" "hold" "margin" result]
set ports 0
set failed 0
foreach sram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {get_full_name $cell}]] {
  foreach port {A B} {
    set clock_pin [get_pins $sram/${port}_CLK]
    set bist_pin [get_pins $sram/${port}_BIST_CLK]
    set arrivals {}
    foreach pin [list $clock_pin $bist_pin] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6 || $arrival < -1e6} {
        puts "sram clock pairs: FAIL, no clock arrival at [get_full_name $pin]"
        exit 1
      }
      lappend arrivals $arrival
    }
    lassign $arrivals clock_arrival bist_arrival
    set bist_arrival [expr {$bist_arrival + $extra}]
    set difference [expr {$bist_arrival - $clock_arrival}]
    set outputs [get_pins $sram/${port}_DOUT*]
    set setup 1e30
    set hold 1e30
    foreach path [find_timing_paths -path_delay max -through $outputs -group_path_count 1] {
      set setup [expr {min($setup, [$path slack] * 1e9)}]
    }
    foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 1] {
      set hold [expr {min($hold, [$path slack] * 1e9)}]
    }
    if {$setup > 1e20 || $hold > 1e20} {
      puts "sram clock pairs: FAIL, no timed path leaves $sram/${port}_DOUT in bist mode"
      exit 1
    }
    # a later BIST clock eats setup, an earlier one hold
    set margin [expr {$difference > 0 ? $setup - $difference : $hold + $difference}]
    set result [expr {$margin >= 0 ? "ok" : "FAIL"}]
    if {$margin < 0} {
      incr failed
    }
    incr ports
    puts $out [format "%-52s %-4s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $sram $port $clock_arrival \
      $bist_arrival $difference $setup $hold $margin $result]
  }
}
close $out
if {$ports != 20} {
  puts "sram clock pairs: FAIL, $ports SRAM ports read, 20 expected"
  exit 1
}
if {$failed} {
  puts "sram clock pairs: FAIL, $failed of $ports ports, $corner corner"
  exit 1
}
puts "sram clock pairs: $ports ports pass at the $corner corner"
