# SRAM timing checks of one mode

source flow/config.tcl
set def_file $::env(SRAM_CHECK_DEF)
set mode     $::env(SRAM_CHECK_MODE)
set expected $::env(SRAM_CHECK_EXPECT)

if {![file exists $def_file]} {
  puts "sram checks: FAIL, no layout at $def_file"
  exit 1
}

# read the placed layout at the slow corner
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
puts "sram checks: reading $def_file, $mode mode"
read_def $def_file
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
puts "sram checks: [llength $srams] SRAMs"
if {[llength $srams] == 0} {
  puts "sram checks: FAIL, no SRAM found"
  exit 1
}

# count the setup and hold checks that end at an SRAM pin
set endpoints [get_pins -of_objects $srams -filter "direction == input"]
set checks 0
foreach delay {max min} {
  set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set count [llength $paths]
  incr checks $count
  puts "sram checks: $count SRAM pins with a [expr {$delay eq "max" ? "setup" : "hold"}] check"
  foreach path [lrange $paths 0 4] {
    puts [format "  %-60s slack %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# list the clocks that reach each SRAM clock pin, once timing is up to date
set clocked_pins 0
foreach sram $srams {
  set name [get_full_name $sram]
  foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [get_pins $name/$pin_name]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] > 0} {
      incr clocked_pins
      puts "  clocked: $name/$pin_name by $clocks"
    }
  }
}
puts "sram checks: $clocked_pins SRAM clock pins carry a clock"

# judge against what the mode expects: none or some
if {$expected eq "none"} {
  set passed [expr {$clocked_pins == 0 && $checks == 0}]
} else {
  set passed [expr {$clocked_pins > 0 && $checks > 0}]
}
puts "sram checks: $mode mode, expected $expected, [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
