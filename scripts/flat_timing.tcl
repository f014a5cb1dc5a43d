# ----------------------------------------------------------------------------
# flat_timing.tcl  Quad timed flat with its lane netlists, one mode and corner
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The quad's netlist holds each lane as an instance of vpu_lane, which the
# lane's own netlist defines.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_QUAD_NETLIST)
link_design -hier vpu_quad

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "vpu_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  error "flat timing: [llength $lanes] lane instances, expected 4"
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_QUAD_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
puts "flat timing: parasitics $::env(FLAT_PARASITICS), $::env(FLAT_QUAD_SPEF) and $::env(FLAT_LANE_SPEF) on $lanes"

# ============================================================================
# Constraints
# ============================================================================

# Before the tree the clock port drives the registers directly, and a
# propagated clock would count one unbuffered net of thousands of loads.
# Clocks stay ideal until both levels have a tree.
proc direct_sinks {net} {
  set count 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input" && [string match */CLK [get_full_name $pin]]} {
      incr count
    }
  }
  return $count
}

set direct_sinks [direct_sinks [get_nets -of_objects [get_ports vclk]]]
foreach lane $lanes {
  set direct_sinks [expr {max($direct_sinks, [direct_sinks [get_nets $lane/vclk]])}]
}
set clock_tree [expr {$direct_sinks <= 16}]
set ::clock_tree_built $clock_tree

read_sdc constraints/quad_$mode.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  puts "flat timing: clocks propagated"
} else {
  puts "flat timing: clocks ideal, no clock tree ($direct_sinks register clock pins on one level's vclk port)"
}

# ============================================================================
# Whole design
# ============================================================================

set reports $::env(FLAT_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${mode}_${corner}_hold.rpt
report_parasitic_annotation > $reports/${mode}_${corner}_annotation.rpt

set rows [open $::env(FLAT_ROWS) w]
puts $rows [format "worst|all paths|%.1f|%.1f|%s|%s" [worst_slack -max] [worst_slack -min] $corner $mode]

# ============================================================================
# Buses across the lane boundaries
# ============================================================================

proc worst_through {pins delay} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc bus_row {name pins} {
  global rows corner mode
  if {[llength $pins] == 0} {
    error "flat timing: no pins for $name"
  }
  puts $rows [format "%s|%d|%s|%s|%s|%s" $name [llength $pins] \
    [worst_through $pins max] [worst_through $pins min] $corner $mode]
}

# A lane's west edge carries every slot bound for it and for the lanes east
# of it, so each lane's rows include the feedthroughs that reach further.
foreach lane $lanes {
  bus_row "cmd_ west edge of $lane" [get_pins $lane/cmd_in*]
  bus_row "ld_ west edge of $lane"  [get_pins $lane/ld_in*]
  bus_row "st_ west edge of $lane"  [get_pins $lane/st_out*]
  bus_row "scan_ pins of $lane"     [get_pins [list $lane/scan_in* $lane/scan_out* $lane/scan_en]]
  bus_row "rst_n pin of $lane"      [get_pins $lane/rst_n]
}

# Slot j enters the west lane at bits 64j to 64j + 63 and ends at lane j.
set west [lindex $lanes 0]
for {set slot 0} {$slot < 4} {incr slot} {
  set load_pins {}
  set store_pins {}
  for {set bit [expr {64 * $slot}]} {$bit < 64 * ($slot + 1)} {incr bit} {
    lappend load_pins [get_pins "$west/ld_in\[$bit\]"]
    lappend store_pins [get_pins "$west/st_out\[$bit\]"]
  }
  bus_row "ld_ slot $slot" $load_pins
  bus_row "st_ slot $slot" $store_pins
}

# ============================================================================
# Clock taps
# ============================================================================

# Latest and earliest arrival of vclk at each lane's pin, once a tree is in
foreach lane $lanes {
  if {$clock_tree} {
    set tap [get_pins $lane/vclk]
    set late  [format %.1f [get_property $tap arrival_max_rise]]
    set early [format %.1f [get_property $tap arrival_min_rise]]
  } else {
    set late  none
    set early none
  }
  puts $rows [format "tap|%s/vclk|%s|%s|%s|%s" $lane $late $early $corner $mode]
}

# ============================================================================
# Memory clocks
# ============================================================================

# Each memory port is clocked through its own gate. The lead is the mean
# clock arrival of the registers that feed the memory less the arrival at
# the port's clock pin, and the gate's delay is counted in it. Hold is the
# worst at the memory's inputs, setup the worst at the gate's enable.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < 1e9 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

if {$clock_tree} {
  foreach memory [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    set name   [get_full_name $memory]
    set inputs [get_pins -filter "direction == input && is_clock == 0" $name/*]
    set feeders {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend feeders $pin
      }
    }
    set feeder_arrival [mean_arrival $feeders]
    set hold [worst_pin_slack $inputs slack_min]
    foreach port {rclk wclk} {
      set pin  [get_pins $name/$port]
      set gate ""
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set gate [get_property $driver instance]
      }
      if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
        puts $rows [format "memory|%s/%s|no gate|%s|%s" $name $port $corner $mode]
        continue
      }
      set gate_name  [get_full_name $gate]
      set arrival    [get_property $pin arrival_max_rise]
      set gate_delay [expr {$arrival - [get_property [get_pins $gate_name/CLK] arrival_max_rise]}]
      puts $rows [format "memory|%s/%s|%s|%.1f|%.1f|%s|%s|%s|%s" $name $port $gate_name \
        [expr {$feeder_arrival - $arrival}] $gate_delay $hold \
        [worst_pin_slack [get_pins $gate_name/ENA] slack_max] $corner $mode]
    }
  }
}

close $rows
puts "flat timing: $mode at $corner done"
