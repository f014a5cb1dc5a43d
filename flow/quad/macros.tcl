# ----------------------------------------------------------------------------
# macros.tcl  Lanes in a row and the strip's memory columns
# ----------------------------------------------------------------------------

set llx [lindex $core_area 0]
set lly [lindex $core_area 1]

# ============================================================================
# Lanes
# ============================================================================

# Lane 0 stands next to the strip. All lanes keep orientation R0, so that
# the pins of one slot line up across every channel.
foreach inst [instances_of $lane_master] {
  set index [index_of [$inst getName] $lane_pattern]
  set x [expr {$llx + $strip_width + $channel_width + $index * ($channel_width + $lane_width)}]
  place_macro -macro_name [$inst getName] -orientation $lane_orient \
    -location [list [snap $x 0.054] [snap $lly 0.27]]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Strip memories
# ============================================================================

# The load-return column faces the west band and the link registers. The
# store column stands back to back with it and faces the merge in the east
# band.
set memory      [[ord::get_db] findMaster $memory_master]
set mem_width   [expr {[$memory getWidth] / double([microns 1])}]
set mem_height  [expr {[$memory getHeight] / double([microns 1])}]
set load_x      [expr {$llx + $west_band}]
set store_x     [expr {$load_x + $mem_width + 2 * [lindex $row_halo 0]}]

# A memory whose write data comes from the lr_ ports within a few cells,
# not counting paths through lanes, is a load-return buffer. The others are
# store buffers.
proc fed_from {inst prefix depth} {
  set nets [list [[$inst findITerm "wdata_in\[0\]"] getNet]]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach port [$net getBTerms] {
        if {[string match "${prefix}*" [$port getName]]} {
          return 1
        }
      }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![[[$term getInst] getMaster] isBlock]} {
          foreach input [[$term getInst] getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set columns [dict create load {} store {}]
foreach inst [instances_of $memory_master] {
  set column [expr {[fed_from $inst lr_ 6] ? "load" : "store"}]
  dict set columns $column [index_of [$inst getName] $memory_pattern] $inst
}

foreach {column x orient} [list load $load_x R0 store $store_x MY] {
  set members [dict get $columns $column]
  set pitch [expr {$strip_height / max(1, [dict size $members])}]
  foreach index [lsort -integer [dict keys $members]] {
    set inst [dict get $members $index]
    set y [expr {$lly + $index * $pitch + ($pitch - $mem_height) / 2}]
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {[snap $x 0.054] + ($orient eq "MY" ? $mirror_shift : 0)}] [snap $y 0.27]]
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# North channel
# ============================================================================

# Strip logic spread into the north channel over lane 0 and crowded the
# corner where the lane buses, the clock spine and the scan stitching meet
# (2,474 cells there at three pipes, 1,406 gcells over the router's adjusted
# capacity). A soft blockage keeps global placement out of the channel east
# of the strip, while the clock tree and repair may still put buffers there.
set strip_right [expr {$llx + $strip_width}]
set channel_low [expr {$lly + $lane_height}]
set channel_box [list [microns $strip_right] [microns $channel_low] \
                      [microns [lindex $core_area 2]] [microns [lindex $core_area 3]]]
set channel_blockage [odb::dbBlockage_create [block] {*}$channel_box]
$channel_blockage setSoft
puts [format "floorplan: soft blockage over the north channel from x %.2f, y %.2f" $strip_right $channel_low]
