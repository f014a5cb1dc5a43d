# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock arrival at every register and memory of one level
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(FLAT_CORNER)
set level    $::env(CLOCK_LEVEL)
set clock    vclk
if {[info exists ::env(FLAT_CLOCK)]} {
  set clock $::env(FLAT_CLOCK)
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $::env(FLAT_LANE_NETLIST)
if {$level eq "lane"} {
  link_design vpu_lane
  read_spef $::env(FLAT_LANE_SPEF)
} else {
  read_verilog $::env(FLAT_QUAD_NETLIST)
  link_design -hier vpu_quad
  read_spef $::env(FLAT_QUAD_SPEF)
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "vpu_lane"} {
      read_spef -path [get_full_name $cell] $::env(FLAT_LANE_SPEF)
    }
  }
}

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Latest arrival of the rising clock edge by group of sinks (vclk unless
# FLAT_CLOCK names another clock)
# ============================================================================

# Clock gates are branches of the tree, not its sinks.
set groups [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set kind [expr {$master eq "fakeregfile_128x64" ? "memories" : "registers"}]
  set owner [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : ($level eq "lane" ? "lane" : "strip")}]
  dict lappend groups "$owner $kind" [get_property $pin arrival_max_rise]
}

set rows [open $::env(FLAT_ROWS) w]
dict for {group times} $groups {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $rows [format "%s|%d|%.1f|%.1f|%.1f|%s" $group [llength $times] [lindex $times 0] $mean [lindex $times end] $corner]
}
close $rows
puts "clock tree: $level at $corner, [dict size $groups] groups"
