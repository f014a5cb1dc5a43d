# ----------------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed quad
# ----------------------------------------------------------------------------

set clock_tree_built 1
source flow/common.tcl
source flow/stage_checks.tcl

set start   $::env(ECO_START)
set patch   $::env(ECO_PATCH)
set prefix  $::env(ECO_PREFIX)
set reports $build/reports
file mkdir $reports

read_corners {SS FF}
read_db $start
read_constraints
routing_layers

# ============================================================================
# Patch commands
# ============================================================================

set touched_nets {}
set old_nets     {}

proc eco_net {name} {
  odb::dbNet_create [block] $name
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create [block] $master $name
}

proc eco_pin_net {inst_name pin} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the start database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$net getName]
}

# A port is read behind its port buffer, as the rest of the logic reads it.
proc eco_port_net {port} {
  set net [[[block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getNet] getName]
      }
    }
  }
  return [$net getName]
}

proc eco_connect {inst_name pin net_name} {
  set net [[block] findNet $net_name]
  [[[block] findInst $inst_name] findITerm $pin] connect $net
  lappend ::touched_nets $net_name
}

proc eco_endpoint {inst_name pin net_name} {
  set iterm [[[block] findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [[block] findNet $net_name]
  lappend ::touched_nets $net_name
}

# ============================================================================
# Start state
# ============================================================================

set start_status [dict create]
foreach inst [[block] getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_insts [dict size $start_status]

remove_fillers
global_route -start_incremental

# ============================================================================
# New cones
# ============================================================================

source $patch

set new_insts {}
foreach inst [[block] getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    lappend new_insts $inst
  }
}

# ============================================================================
# Dead gates
# ============================================================================

# Only the old cones' gates can lose every load: the sweep starts at the
# registers' old data nets and follows inputs back while gates die.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set queue $old_nets
while {[llength $queue]} {
  set net [[block] findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
        set dead 0
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {!$dead} {
      continue
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set queue [concat $queue $inputs]
    set old_nets [concat $old_nets $inputs]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, and the
# legalizer moves only the new cells: every start cell is locked meanwhile.
proc mean_location {inst new_names} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_names [$other_inst getName]] && ![dict get $new_names [$other_inst getName]]} {
        continue
      }
      set box [$other_inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 0
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set location [mean_location $inst $new_names]
    if {[llength $location]} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      dict set new_names [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict get $new_names [$inst getName]]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

proc place_new_cells {} {
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] && [dict get $::start_status $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

place_new_cells

# ============================================================================
# Repair of the new cells
# ============================================================================

# The copied cones come at synthesis sizes. Only new cells may be sized, and
# buffers may be added on any net, so that paths through the cones meet
# timing while every start cell keeps its master.
set start_cells {}
foreach inst [[block] getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend start_cells [$inst getName]
  }
}
set_dont_touch [get_cells $start_cells]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells $start_cells]

place_new_cells
global_connect

set new_insts {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}

# ============================================================================
# Incremental route
# ============================================================================

# Nets whose pins changed lose their old wires, so that both routers see
# them whole.
set rerouted {}
foreach name [lsort -unique [concat $touched_nets $old_nets]] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

check_macros
check_supplies
drt::check_drc -output_file $reports/eco_check_drc.rpt
set file    [open $reports/eco_check_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "eco: $markers violations by the router's check"

set summary [open $reports/eco_summary.txt w]
puts $summary "cells added   [llength $new_insts]"
puts $summary "cells removed [llength $removed_cells]"
puts $summary "nets touched  [llength $rerouted]"
foreach cell $removed_cells {
  puts $summary "removed $cell"
}
foreach name $rerouted {
  puts $summary "net $name"
}
close $summary
puts "eco: [llength $new_insts] cells added, [llength $removed_cells] removed, [llength $rerouted] nets touched"

close_stage 8_route

extract_parasitics {*}$extraction_options -ext_model_file $platform/rcx_patterns.rules
report_stage eco
