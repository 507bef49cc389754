read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DB) holds no global route"
}
set out [open $::env(PICTURE_OBJECTS) w]

proc microns {args} {
  join [lmap value $args {format %.3f [expr {$value / $::scale}]}]
}

# outline, keep-out and macros
set die [$block getDieArea]
puts $out "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    puts $out "keepout [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# usage and capacity that the global router left in each gcell, summed over the routing layers, and the overflow
# of the layers over their capacity
set layers [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? $layer : [continue]}
}]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set routed {}
set total_usage 0.0
set total_capacity 0.0
set busy 0
set overflowing 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set usage 0.0
    set capacity 0.0
    set overflow 0.0
    foreach layer $layers {
      set used [$grid getUsage $layer $i $j]
      set available [$grid getCapacity $layer $i $j]
      if {$available > 0} {
        dict set routed $layer 1
      }
      set usage [expr {$usage + $used}]
      set capacity [expr {$capacity + $available}]
      set overflow [expr {$overflow + max(0.0, $used - $available)}]
    }
    puts $out "gcell [microns [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]] $usage $capacity $overflow"
    set total_usage [expr {$total_usage + $usage}]
    set total_capacity [expr {$total_capacity + $capacity}]
    if {$capacity > 0 && $usage >= 0.9 * $capacity} {
      incr busy
    }
    if {$overflow > 0} {
      incr overflowing
    }
  }
}
puts $out "layers [lmap layer $layers {expr {[dict exists $routed $layer] ? [$layer getName] : [continue]}}]"
close $out
if {$total_capacity == 0.0} {
  error "$::env(CONGESTION_DB) keeps no gcell capacity"
}
set count [expr {([llength $xs] - 1) * ([llength $ys] - 1)}]
puts [format "congestion: %d gcells, %.1f%% of capacity used, %d gcells at 90%% or more, %d with overflow" \
  $count [expr {100.0 * $total_usage / $total_capacity}] $busy $overflowing]
