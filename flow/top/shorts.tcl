# SHORTS AGAINST HELD NETS
# The router reports no violation where a net that it routes reaches a pin
# through a held wire: on the top after the ECO rounds, a hold buffer's input net
# shared Metal2 with a gated clock leaf. Every wire shape of the other nets is
# compared with the held nets' shapes on the same layer, a via with the box that
# it has on each of its layers.
set short_bin 5000   ;# dbu, buckets of held shapes
set via_layer_boxes [dict create]

# Boxes of a via on its metal layers, from its origin, and the offset of the
# origin from the corner of its outline.
proc via_boxes {via} {
  set name [$via getName]
  if {![dict exists $::via_layer_boxes $name]} {
    set boxes {}
    set left {}
    set bottom {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
      if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::via_layer_boxes $name [list $left $bottom $boxes]
  }
  return [dict get $::via_layer_boxes $name]
}

# A net's wire as {layer x1 y1 x2 y2} boxes.
proc layer_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths $::wire_paths
  set path $::wire_path
  set path_shape $::wire_path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [via_boxes $via] left bottom boxes
      set x [expr {[$shape xMin] - $left}]
      set y [expr {[$shape yMin] - $bottom}]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}

proc held_buckets {nets} {
  set buckets [dict create]
  dict for {name net} $nets {
    foreach shape [layer_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      for {set bx [expr {$x1 / $::short_bin}]} {$bx <= $x2 / $::short_bin} {incr bx} {
        for {set by [expr {$y1 / $::short_bin}]} {$by <= $y2 / $::short_bin} {incr by} {
          dict lappend buckets "$layer $bx $by" [list $name $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  return $buckets
}

# Held shapes that overlap a box on a layer, as {net x1 y1 x2 y2}.
proc held_overlaps {buckets layer x1 y1 x2 y2} {
  set found {}
  for {set bx [expr {$x1 / $::short_bin}]} {$bx <= $x2 / $::short_bin} {incr bx} {
    for {set by [expr {$y1 / $::short_bin}]} {$by <= $y2 / $::short_bin} {incr by} {
      if {![dict exists $buckets "$layer $bx $by"]} continue
      foreach held [dict get $buckets "$layer $bx $by"] {
        lassign $held name hx1 hy1 hx2 hy2
        if {$x1 < $hx2 && $hx1 < $x2 && $y1 < $hy2 && $hy1 < $y2 && $held ni $found} {
          lappend found $held
        }
      }
    }
  }
  return $found
}

# Every overlap of an unheld net's wire with a held net's, as
# {net held_net layer x y} at the middle of the overlap, in microns.
proc held_shorts {nets} {
  set buckets [held_buckets $nets]
  set shorts {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    foreach shape [layer_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      foreach held [held_overlaps $buckets $layer $x1 $y1 $x2 $y2] {
        lassign $held name hx1 hy1 hx2 hy2
        set x [expr {(max($x1, $hx1) + min($x2, $hx2)) / 2}]
        set y [expr {(max($y1, $hy1) + min($y2, $hy2)) / 2}]
        lappend shorts [list [$net getName] $name $layer [format %.3f [microns $x]] [format %.3f [microns $y]]]
      }
    }
  }

  # Pins of cells on Metal1, by their bounding box, against held wires of other nets.
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set box [$iterm getBBox]
      foreach held [held_overlaps $buckets Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {[lindex $held 0] eq [$net getName]} continue
        lappend shorts [list [$iterm getName /] [lindex $held 0] Metal1 [format %.3f [microns [$box xMin]]] [format %.3f [microns [$box yMin]]]]
      }
    }
  }
  return [lsort -unique $shorts]
}
