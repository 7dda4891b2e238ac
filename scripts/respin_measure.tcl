# Hold endpoints with the hold chains bypassed

source flow/config.tcl
set_thread_count 2

foreach variable {RESPIN_DEF RESPIN_SPEF RESPIN_MODE RESPIN_CORNER RESPIN_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "respin: FAIL, $variable is not set"
    exit 1
  }
}
set def_file  $::env(RESPIN_DEF)
set spef_file $::env(RESPIN_SPEF)
set mode      $::env(RESPIN_MODE)
set corner    $::env(RESPIN_CORNER)
set table     $::env(RESPIN_TABLE)

# Endpoints down to this slack are listed. The repair margins are 0.10 ns, so
# everything a chain could have been inserted for lies below it.
set listed_slack 0.5

foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "respin: FAIL, no file $file"
    exit 1
  }
}
if {[lsearch -exact $timing_modes $mode] < 0} {
  puts "respin: FAIL, unknown mode $mode"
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
    puts "respin: FAIL, unknown corner $corner"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
puts "respin: reading $def_file, $mode mode, $corner corner"
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "respin: parasitics from $spef_file"
read_spef $spef_file

# worst hold as built
set built_hold [sta::worst_slack_cmd min]
puts [format "respin: worst hold as built %.3f ns" [expr {$built_hold * 1e9}]]

# Take the delay out of every cell that hold repair inserted. The wires of the
# chain stay, so a bypassed endpoint reads slightly later than it would
# without the chain.
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] == 0} {
  puts "respin: no hold cells (hold*) in $def_file"
}
foreach cell $hold_cells {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    puts "respin: FAIL, hold cell [get_full_name $cell] ([get_property $cell ref_name]) is not a buffer"
    exit 1
  }
  set_assigned_delay -cell -from $inputs -to $outputs 0.0
}
puts "respin: [llength $hold_cells] hold cells bypassed"
set bypassed_hold [sta::worst_slack_cmd min]
puts [format "respin: worst hold bypassed %.3f ns" [expr {$bypassed_hold * 1e9}]]

# list each endpoint below the listed slack, with its worst path's start
# (path slacks are in the constraints' unit, ns)
set ends [find_timing_paths -path_delay min -slack_max $listed_slack \
  -group_path_count 10000000 -endpoint_path_count 1]
set output [open $table.part w]
puts $output "# mode $mode corner $corner def $def_file spef $spef_file"
puts $output [format "# built %.4f bypassed %.4f listed below %.2f hold_cells %d" \
  [expr {$built_hold * 1e9}] [expr {$bypassed_hold * 1e9}] $listed_slack [llength $hold_cells]]
puts $output "endpoint\tstartpoint\tslack_ns"
set failing 0
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  puts $output [format "%s\t%s\t%.4f" $endpoint $startpoint $slack]
  if {$slack < 0} {
    incr failing
  }
}
puts $output "# end [llength $ends] endpoints"
close $output
file rename -force $table.part $table
puts "respin: [llength $ends] endpoints below $listed_slack ns, $failing failing, in $table"
