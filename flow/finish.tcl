# Finish

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# paths of a wire, each as layer, type, rule and items; empty for a wire with
# junctions or virtual pieces. The decoder's codes: 0 path, 4 and 5 point,
# 6 and 7 via, 8 patch, 11 rule, 12 end.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [$decoder next]
    switch $op {
      0 {
        if {$path ne ""} { lappend paths $path }
        set path [list [$decoder getLayer] [$decoder getWireType] NULL]
      }
      11 { lset path 2 [$decoder getRule] }
      4 { lappend path [list point {*}[$decoder getPoint]] }
      5 { lappend path [list point {*}[$decoder getPoint_ext]] }
      6 { lappend path [list via [$decoder getVia]] }
      7 { lappend path [list techvia [$decoder getTechVia]] }
      8 { lappend path [list rect {*}[$decoder getRect]] }
      12 { break }
      default { return {} }
    }
  }
  if {$path ne ""} { lappend paths $path }
  return $paths
}

# layer and place of each point of a path, a via's on its far layer
proc path_places {path} {
  lassign $path layer
  set places {}
  foreach item [lrange $path 3 end] {
    switch [lindex $item 0] {
      point {
        lassign $item kind x y
        lappend places "[$layer getName] $x $y"
      }
      via - techvia {
        set via [lindex $item 1]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        lappend places "[$layer getName] $x $y"
      }
    }
  }
  return $places
}

# Where five or more pieces of a net meet, the DEF reader's extraction must
# not find a path that starts where the path before it ended: it then joins
# the two at one point and can cut another piece off the tree (net1453 lost
# its driver's branch so). Move such a path after one that ends elsewhere, and
# put the patches of metal first, as the router does.
proc separate_junctions {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [wire_paths $wire]
  if {[llength $paths] < 5} {
    return 0
  }
  set patches {}
  set pieces {}
  foreach path $paths {
    if {[lsearch -index 0 [lrange $path 3 end] rect] >= 0} {
      lappend patches $path
    } else {
      lappend pieces $path
    }
  }
  set ends [dict create]
  foreach path $pieces {
    set places [path_places $path]
    dict incr ends [lindex $places 0]
    dict incr ends [lindex $places end]
    foreach place [lrange $places 1 end-1] {
      dict incr ends $place 2
    }
  }
  set crowded [dict filter $ends script {place count} {expr {$count >= 5}}]
  if {[dict size $crowded] == 0} {
    return 0
  }
  set pending $pieces
  set ordered $patches
  set last ""
  while {[llength $pending]} {
    set next 0
    for {set index 0} {$index < [llength $pending]} {incr index} {
      set start [lindex [path_places [lindex $pending $index]] 0]
      if {$start ne $last || ![dict exists $crowded $start]} {
        set next $index
        break
      }
    }
    set path [lindex $pending $next]
    set pending [lreplace $pending $next $next]
    lappend ordered $path
    set last [lindex [path_places $path] end]
  }
  if {$ordered eq $paths} {
    return 0
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $ordered {
    lassign $path layer type rule
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item [lrange $path 3 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addVia [lindex $item 1] }
        techvia { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
  return 1
}

# read the routed design
define_corners slow
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
read_db $results/7_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
foreach mode [lrange $timing_modes 1 end] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
  read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
set block [ord::get_db_block]

# Fill the rows with plain filler cells. Decap cells break rule M1.b of the
# kit's deck next to some cells.
filler_placement $filler_cells
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    incr fillers
  }
}
puts "Filler cells: $fillers"

# order the paths at crowded junctions
set separated 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr separated [separate_junctions $net]
  }
}
puts "Nets with paths moved apart at junctions of five or more pieces: $separated"

# Rename each net that shares its name with an instance, such as the tie net
# of a spare group. A Verilog reader in sign-off refuses such a netlist.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed apart from an instance of the same name: $renamed"

write_db $results/8_finish.odb
write_def $results/8_finish.def

# hand-off views: netlist, abstract, constraints of each mode and parasitics
write_verilog -remove_cells $filler_cells $results/8_finish.v
write_abstract_lef -bloat_occupied_layers $results/8_finish.lef
foreach mode $timing_modes {
  write_sdc -mode $mode $results/8_finish_$mode.sdc
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_finish.spef
