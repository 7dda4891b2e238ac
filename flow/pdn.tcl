# Power grid

source flow/config.tcl
set results $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $results/3_scan.odb
set block [ord::get_db_block]

# supply pins of cells, SRAMs, PHYs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring joined to the supply pads, rails and straps
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring

# Halve the TopMetal1 pitch over each SRAM column and over the mid-die band
# between the columns, because the SRAMs draw more than half of the core's
# current, and the frame engines and the switch between the columns are
# farthest from the rings. Each added pair of straps stands a quarter pitch
# from the regular ones and lands on the SRAMs' Metal5 straps.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# add strap pairs a quarter of the given pitch from the regular straps, within a span of the core
proc add_hot_straps {layer pitch origin x0 x1 label} {
  set start [expr {$x0 - $origin}]
  set end [expr {$x1 - $origin}]
  set first [expr {int(ceil($start / $pitch - 0.25))}]
  set last [expr {int(floor($end / $pitch - 0.75))}]
  puts [format "hot straps: %d pairs on %s at %.2f um pitch over %s at %.2f to %.2f" \
    [expr {$last - $first + 1}] $layer $pitch $label $x0 $x1]
  add_pdn_stripe -grid core_grid -layer $layer -width $::strap_width -pitch $pitch \
    -offset [expr {$::strap_offset + ($first + 0.25) * $pitch}] -number_of_straps [expr {$last - $first + 1}] \
    -extend_to_core_ring
}

# merge the SRAM columns and the band between them, which holds the frame
# engines and the switch (die x, and die y for the TopMetal2 straps below)
set switch_band {980.0 1780.0}
set hot_spans [list $switch_band]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend hot_spans [list [expr {max([ord::dbu_to_microns [$box xMin]] - $side_halo, $core_x0)}] \
      [expr {min([ord::dbu_to_microns [$box xMax]] + $side_halo, $core_x1)}]]
  }
}
set merged {}
foreach span [lsort -real -index 0 [lsort -unique $hot_spans]] {
  if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
  } else {
    lappend merged $span
  }
}
foreach span $merged {
  add_hot_straps TopMetal1 $strap_pitch [expr {$core_x0 + $strap_offset}] {*}$span "the SRAM columns and the band"
}

# Quarter the TopMetal1 pitch over the switch band itself, where the drop
# still peaked with the pitch halved, by pairs at an eighth of the regular
# pitch. Halve the TopMetal2 pitch across the same rows, which spreads the
# band's current over more TopMetal1 straps.
add_hot_straps TopMetal1 [expr {$strap_pitch / 2.0}] [expr {$core_x0 + $strap_offset}] {*}$switch_band "the switch band"
add_hot_straps TopMetal2 $strap_pitch [expr {$core_y0 + $strap_offset}] {*}$switch_band "the switch band rows"

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Strap every core supply pad to the ring here, because the ring's own pad
# connections reach only the west and east edges. On the north and south edges
# the pad ring's vss rail on TopMetal1 lies between the core and the vdd rail,
# so VDD lands on the pad's vdd pin on TopMetal2, and VSS lands on the vss rail
# on TopMetal1 and crosses the VDD ring to the VSS ring's TopVia2 arrays.
array set pad_strap_layer {VDD TopMetal2 VSS TopMetal1}
set tech [ord::get_db_tech]
set spacing [ord::microns_to_dbu 2.0]
set min_width [ord::microns_to_dbu 10.0]

# Split each strap into fingers of 22 um or less, because TopMetal wider than
# 30 um needs slits (Slt.c), and a finger may grow by one of the net's own
# straps and its spaces. Fingers on TopMetal2 run 85 um beside each other, so
# they stand 5 um apart (TM2.bR). On TopMetal1 the plain space applies.
set finger_width [ord::microns_to_dbu 22.0]
set finger_limit [ord::microns_to_dbu 30.0]
array set finger_gap [list TopMetal1 [ord::microns_to_dbu 2.0] TopMetal2 [ord::microns_to_dbu 5.0]]
set cut_space 1060

# find the layers of a grid shape, wire or via
proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
  return [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]
}

# cut a list of spans around a blocked interval
proc cut_spans {spans blocked_x0 blocked_x1} {
  set remaining {}
  foreach span $spans {
    lassign $span x0 x1
    if {$blocked_x1 <= $x0 || $blocked_x0 >= $x1} {
      lappend remaining $span
      continue
    }
    if {$blocked_x0 > $x0} {
      lappend remaining [list $x0 $blocked_x0]
    }
    if {$blocked_x1 < $x1} {
      lappend remaining [list $blocked_x1 $x1]
    }
  }
  return $remaining
}

# merge overlapping intervals
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# build an array of TopVia2 cuts of the kit's exact size and space that fills a box
proc top_via {block tech width height} {
  set cut 900
  set spacing 1060
  set enclosure 500
  set columns [expr {($width - 2 * $enclosure - $cut) / ($cut + $spacing) + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / ($cut + $spacing) + 1}]
  if {$columns < 1 || $rows < 1} {
    return ""
  }
  set name pad_strap_via_${columns}x${rows}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  foreach side {XBottom YBottom XTop YTop} {
    $params set${side}Enclosure $enclosure
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

set pad_straps 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $supply_pad_masters(vdd)} {
    set net_name VDD
  } elseif {$master_name eq $supply_pad_masters(vss)} {
    set net_name VSS
  } else {
    continue
  }
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set layer_name $pad_strap_layer($net_name)
  set gap $finger_gap($layer_name)
  set pad_box [$inst getBBox]
  if {[$pad_box yMin] >= [$core yMax]} {
    set north 1
  } elseif {[$pad_box yMax] <= [$core yMin]} {
    set north 0
  } else {
    error "supply pad [$inst getName] is not on the north or south edge"
  }

  # find the pad's pin on the strap layer nearest the core
  set transform [$inst getTransform]
  set pin {}
  foreach mpin [[[$inst findITerm [string tolower $net_name]] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set candidate [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$pin eq "" || ($north ? [lindex $candidate 1] < [lindex $pin 1] : [lindex $candidate 3] > [lindex $pin 3])} {
        set pin $candidate
      }
    }
  }
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1

  # find the net's ring on this edge
  set ring {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [[$shape getTechLayer] getName] ne "TopMetal2"
          || [$shape xMin] > $pin_x0 || [$shape xMax] < $pin_x1} {
        continue
      }
      if {$north ? [$shape yMin] > [$core yMax] : [$shape yMax] < [$core yMin]} {
        set ring [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  if {$ring eq ""} {
    error "no $net_name ring on TopMetal2 in front of [$inst getName]"
  }
  lassign $ring ring_y0 ring_y1
  set y0 [expr {$north ? $ring_y0 : $pin_y0}]
  set y1 [expr {$north ? $pin_y1 : $ring_y1}]

  # keep the spans of the pin that the other net leaves free on the strap layer
  set free [list [list $pin_x0 $pin_x1]]
  foreach wire [$other getSWires] {
    foreach shape [$wire getWires] {
      if {$layer_name ni [shape_layers $shape] || [$shape xMax] + $spacing <= $pin_x0
          || [$shape xMin] - $spacing >= $pin_x1 || [$shape yMax] + $spacing <= $y0 || [$shape yMin] - $spacing >= $y1} {
        continue
      }
      set free [cut_spans $free [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
    }
  }

  # Find the net's own straps and vias that end on the ring here. A finger
  # takes each of them whole, so that the strap is fed from the pad directly
  # and leaves no narrow space, and the finger's via array keeps clear of
  # theirs. Shapes inside a ring on the strap layer merge with it anyway.
  set own {}
  set own_cuts {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {$layer_name ni [shape_layers $shape] || [$shape xMax] + $gap <= $pin_x0
          || [$shape xMin] - $gap >= $pin_x1 || [$shape yMax] + $gap <= $y0 || [$shape yMin] - $gap >= $y1} {
        continue
      }
      if {$layer_name eq "TopMetal2" && [$shape yMin] >= $ring_y0 && [$shape yMax] <= $ring_y1} {
        continue
      }
      lappend own [list [$shape xMin] [$shape xMax]]
      if {[$shape isVia] && "TopVia2" in [shape_layers $shape]} {
        lappend own_cuts [list [expr {[$shape xMin] - $cut_space}] [expr {[$shape xMax] + $cut_space}]]
      }
    }
  }
  set own [merge_spans $own]
  set spans {}
  foreach span $free {
    lassign $span x0 x1
    foreach strap $own {
      lassign $strap strap_x0 strap_x1
      if {$strap_x0 < $x0 && $strap_x1 + $gap > $x0} {
        set x0 $strap_x0
      }
      if {$strap_x1 > $x1 && $strap_x0 - $gap < $x1} {
        set x1 $strap_x1
      }
    }
    lappend spans [list $x0 $x1]
  }

  # split each span into fingers, moving a gap off any own strap it comes near
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [$tech findLayer $layer_name]
  set placed 0
  set copper 0
  set cuts 0
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 - $x0 < $min_width} {
      continue
    }
    set count [expr {($x1 - $x0 + $gap + $finger_width + $gap - 1) / ($finger_width + $gap)}]
    set width [expr {($x1 - $x0 - ($count - 1) * $gap) / $count / 10 * 10}]
    set edges [list $x0]
    for {set finger 1} {$finger < $count} {incr finger} {
      set gap_x0 [expr {$x0 + $finger * $width + ($finger - 1) * $gap}]
      foreach strap $own {
        lassign $strap strap_x0 strap_x1
        if {$strap_x1 + $gap > $gap_x0 && $strap_x0 - $gap < $gap_x0 + $gap} {
          set left [expr {$strap_x0 - 2 * $gap}]
          set right [expr {$strap_x1 + $gap}]
          set gap_x0 [expr {$gap_x0 - $left < $right - $gap_x0 ? $left : $right}]
        }
      }
      lappend edges $gap_x0 [expr {$gap_x0 + $gap}]
    }
    lappend edges $x1
    foreach {finger_x0 finger_x1} $edges {
      if {$finger_x1 - $finger_x0 > $finger_limit || $finger_x1 - $finger_x0 < $min_width / 2} {
        error [format "pad strap finger of %.2f um at x %.2f for [$inst getName] is out of range" \
          [ord::dbu_to_microns [expr {$finger_x1 - $finger_x0}]] [ord::dbu_to_microns $finger_x0]]
      }
      odb::dbSBox_create $swire $layer $finger_x0 $y0 $finger_x1 $y1 STRIPE
      incr copper [expr {$finger_x1 - $finger_x0}]
      incr placed
      if {$layer_name eq "TopMetal2"} {
        continue
      }

      # cut arrays onto the ring beside those of the own straps
      set via_spans [list [list $finger_x0 $finger_x1]]
      foreach blocked $own_cuts {
        set via_spans [cut_spans $via_spans {*}$blocked]
      }
      foreach via_span $via_spans {
        lassign $via_span via_x0 via_x1
        set via [top_via $block $tech [expr {$via_x1 - $via_x0}] [expr {$ring_y1 - $ring_y0}]]
        if {$via eq ""} {
          continue
        }
        odb::dbSBox_create $swire $via [expr {($via_x0 + $via_x1) / 20 * 10}] [expr {($ring_y0 + $ring_y1) / 20 * 10}] STRIPE
        set params [$via getViaParams]
        incr cuts [expr {[$params getNumCutCols] * [$params getNumCutRows]}]
      }
    }
  }
  if {$placed == 0} {
    error "no room for a strap from the $net_name ring to [$inst getName]"
  }
  puts [format "pad strap: %s %s on %s, %d fingers, %.1f um of %.1f um pin, y %.2f to %.2f, %d TopVia2 cuts" \
    [$inst getName] $net_name $layer_name $placed [ord::dbu_to_microns $copper] \
    [ord::dbu_to_microns [expr {$pin_x1 - $pin_x0}]] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $cuts]
  incr pad_straps $placed
}
puts "pad strap: $pad_straps fingers to the core supply pads"

# Keep wide TopMetal2 lines 5 um apart where they run side by side for more
# than 50 um (TM2.bR). Near a corner of the ring the pad connections of the
# east and west edges are pushed together: move the lower (or left) strap of
# such a pair away from the other, with the vias on it, by what the space
# lacks, and fail if any pair is left or a move brings two nets within the
# plain 2 um space.
set wide_space [ord::microns_to_dbu 5.0]
set wide_width [ord::microns_to_dbu 5.0]
set wide_run [ord::microns_to_dbu 50.0]
set plain_space [ord::microns_to_dbu 2.0]

# TopMetal2 wires of the grid, as {sbox net}
proc top_wires {block} {
  set wires {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend wires [list $shape $net_name]
        }
      }
    }
  }
  return $wires
}

# pairs of TopMetal2 wires that break the wide-line space, or the plain space
# between the nets, as {axis first second space}: first is the lower or left
proc top_space_faults {block} {
  set wires [top_wires $block]
  set faults {}
  for {set i 0} {$i < [llength $wires]} {incr i} {
    lassign [lindex $wires $i] a a_net
    for {set j [expr {$i + 1}]} {$j < [llength $wires]} {incr j} {
      lassign [lindex $wires $j] b b_net
      set wide [expr {min([$a getDX], [$a getDY]) > $::wide_width || min([$b getDX], [$b getDY]) > $::wide_width}]
      foreach axis {y x} {
        if {$axis eq "y"} {
          set run [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
          set space [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
          set a_first [expr {[$a yMin] < [$b yMin]}]
        } else {
          set run [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
          set space [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
          set a_first [expr {[$a xMin] < [$b xMin]}]
        }
        if {$space <= 0} {
          continue
        }
        if {($wide && $run > $::wide_run && $space < $::wide_space)
            || ($a_net ne $b_net && $run > 0 && $space < $::plain_space)} {
          lappend faults [expr {$a_first ? [list $axis $a $b $space] : [list $axis $b $a $space]}]
        }
      }
    }
  }
  return $faults
}

# move a grid wire and the vias that lie on it
proc move_wire {wire dx dy} {
  set swire [$wire getSWire]
  set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
  foreach shape [$swire getWires] {
    if {[$shape isVia] && [$shape xMin] >= [lindex $box 0] && [$shape xMax] <= [lindex $box 2]
        && [$shape yMin] >= [lindex $box 1] && [$shape yMax] <= [lindex $box 3]} {
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      lassign [$shape getViaXY] x y
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
    }
  }
  set layer [$wire getTechLayer]
  set type [$wire getWireShapeType]
  odb::dbSBox_destroy $wire
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $type
}

set moved 0
for {set pass 0} {$pass < 8} {incr pass} {
  set faults [top_space_faults $block]
  if {[llength $faults] == 0} {
    break
  }
  lassign [lindex $faults 0] axis first second space
  if {$space < $plain_space} {
    error [format "TopMetal2 grid wires %.2f um apart at (%.2f, %.2f)" [ord::dbu_to_microns $space] \
      [ord::dbu_to_microns [$first xMax]] [ord::dbu_to_microns [$first yMax]]]
  }
  set shift [expr {($wide_space - $space + 9) / 10 * 10}]
  set wire [expr {[$first getWireShapeType] ne "RING" ? $first : $second}]
  set sign [expr {$wire eq $first ? -1 : 1}]
  puts [format "wide space: %s wire at (%.2f, %.2f) moved %.2f um in %s, %.2f um from its neighbour" \
    [[[$wire getSWire] getNet] getName] [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
    [ord::dbu_to_microns [expr {$sign * $shift}]] $axis [ord::dbu_to_microns $space]]
  if {$axis eq "y"} {
    move_wire $wire 0 [expr {$sign * $shift}]
  } else {
    move_wire $wire [expr {$sign * $shift}] 0
  }
  incr moved
}
set faults [top_space_faults $block]
if {[llength $faults] > 0} {
  error "[llength $faults] TopMetal2 grid wire pairs stand closer than their space after $moved moves"
}
puts "wide space: $moved TopMetal2 wires moved, no pair of grid wires closer than its space"

# nothing of the grid on Metal2 to Metal5 in front of the SRAM pins, where their signals leave
set channel_layers {Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    set depth [ord::microns_to_dbu $pin_edge_halo]
    if {[$inst getOrient] eq "R0"} {
      lappend channels [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
      lappend channels [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
  }
}
set intruders 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      set low [lmap layer [shape_layers $shape] {expr {$layer in $channel_layers ? $layer : [continue]}}]
      if {[llength $low] == 0} {
        continue
      }
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          if {$intruders < 10} {
            puts [format "%s on %s at (%.2f, %.2f) lies in a pin channel" $net_name [lindex $low 0] \
              [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
          }
          incr intruders
        }
      }
    }
  }
}
if {$intruders > 0} {
  error "$intruders grid shapes lie in SRAM pin channels on Metal2 to Metal5"
}

# every supply pin on a net, and each net whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
