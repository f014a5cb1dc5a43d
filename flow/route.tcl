# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, repair and fill
# ----------------------------------------------------------------------------

set clock_tree_built 1
source flow/common.tcl
open_stage 7_cts {SS FF}
source flow/stage_checks.tcl

set reports $build/reports
file mkdir $reports

# ============================================================================
# Global route
# ============================================================================

# Overflow beyond the real tracks stops the stage. Edges over the adjusted
# capacity that still have free tracks are only reported.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage repaired_global_route

# Detailed routing pays only on a layout that nearly meets timing.
if {[worst_slack -max -scene SS] < $route_least_slack} {
  error [format "route: setup slack %.1f ps on global routes, under %.1f ps" [worst_slack -max -scene SS] $route_least_slack]
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# ============================================================================
# Early registers
# ============================================================================

source flow/early_clock.tcl
extract_parasitics {*}$extraction_options -ext_model_file $platform/rcx_patterns.rules
if {[balance_early_registers]} {
  detailed_placement
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Hold at the feedthroughs moves by a few ps from global to detailed routes,
# and again with each repair. A miss at either corner is repaired on the
# extracted wires and the touched nets are routed again, for a few rounds.
for {set round 0} {1} {incr round} {
  extract_parasitics {*}$extraction_options -ext_model_file $platform/rcx_patterns.rules
  report_stage routed_$round
  if {[worst_slack -max -scene SS] >= 0 && [worst_slack -min -scene SS] >= 0 && [worst_slack -min -scene FF] >= 0} {
    break
  }
  if {$round == $repair_rounds} {
    puts "route: timing still missed after $repair_rounds rounds of repair"
    break
  }

  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $routed_hold_margin

  # The repair leaves a few feedthroughs that miss hold by a fraction of a
  # ps, though they have setup slack to spare. Each gets a buffer at its end.
  set added 0
  foreach end [concat [all_outputs] [all_registers -data_pins]] {
    if {[get_property $end slack_min] >= 0 || [get_property $end slack_max] < $hold_end_setup_room} {
      continue
    }
    set name [get_full_name $end]
    if {[[block] findBTerm $name] ne "NULL"} {
      set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      lassign [[[block] findITerm $name] getAvgXY] found x y
    }
    insert_buffer -buffer_cell $hold_end_buffer -load_pins $end \
      -location [list [expr {$x / double([microns 1])}] [expr {$y / double([microns 1])}]] \
      -buffer_name hold_end_${round}_$added -net_name hold_end_${round}_$added
    incr added
  }
  puts "route: round $round, $added buffers at ends that still missed hold"

  detailed_placement
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

check_macros
check_memory_gates
check_port_buffers
check_supplies
drt::check_drc -output_file $reports/route_check_drc.rpt
set file    [open $reports/route_check_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "route: $markers violations by the router's check"

# The router's patches live in the database until extraction, so the
# checkpoint is written first.
close_stage 8_route

extract_parasitics {*}$extraction_options -ext_model_file $platform/rcx_patterns.rules
report_stage route
