# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, memory taps and repair behind the tree
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 6_placed {SS FF}
source flow/stage_checks.tcl
source flow/netlist.tcl

estimate_parasitics -placement

# ============================================================================
# Clock gates
# ============================================================================

# The RTL's clock gates are the kit's smallest, and each added about 50 ps to
# its branch at the slow corner. They are sized up here once, since the
# repairs may not touch ICG cells.
set gate [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate
  }
}

# ============================================================================
# Memory clock gates
# ============================================================================

# Each memory port has a clock gate of its own in the wrapper. The gates are
# placed beside the memory's clock pins, so that the gated wire is short.
# The tree builder would balance their clock pins as sinks and so lose the
# memories' lead, so they wait on nets of their own and are hung on the
# register tree once it stands, with the memories behind them.
set memories [instances_of $memory_master]
set gates    [dict create]
set parked   0
foreach memory $memories {
  set pair {}
  foreach pin $memory_clock_pins {
    set gate [memory_gate $memory $pin]
    lassign [[$memory findITerm $pin] getAvgXY] found x y
    place_beside_macro $gate $memory $x $y
    set net [odb::dbNet_create [block] "memory_clock_$parked"]
    set clock [$gate findITerm $gate_clock_pin]
    $clock disconnect
    $clock connect $net
    lappend pair $gate
    incr parked
  }
  dict set gates [$memory getName] $pair
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Memory taps
# ============================================================================

# Buffers of the ungated tree, from the clock port down to the clock gates
# and registers.
set tree     {}
set frontier [list [[[block] findBTerm $memory_clock] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend tree $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean clock arrival of the registers that feed a memory, whose clock pins
# are gathered once.
set feeder_pins [dict create]
foreach memory $memories {
  set name [$memory getName]
  set pins {}
  foreach pin [get_fanin -to [get_pins -filter "direction == input && is_clock == 0" $name/*] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "memory taps: no register feeds $name"
  }
  dict set feeder_pins $name $pins
}

proc feeder_arrival {memory} {
  set pins [dict get $::feeder_pins [$memory getName]]
  set sum  0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The lead at one clock pin, or the mean of both ports' leads
proc lead {memory {pin ""}} {
  set pins [expr {$pin eq "" ? $::memory_clock_pins : [list $pin]}]
  set sum  0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival [$memory getName]/$pin]}]
  }
  return [expr {[feeder_arrival $memory] - $sum / [llength $pins]}]
}

# Of the tree buffers whose clock reaches a tap buffer at the memory no
# later than the aimed arrival, over a wire of the given ps a micron, the
# one that comes nearest, with each micron weighed as tap_cost_per_micron.
proc tree_node {aim x y wire} {
  set best ""
  foreach inst $::tree {
    set box      [$inst getBBox]
    set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double([microns 1])}]
    set early    [expr {$aim - [arrival [$inst getName]/Y] - $wire * $distance}]
    set cost     [expr {$early + $::tap_cost_per_micron * $distance}]
    if {$early >= 0 && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $inst $cost]
    }
  }
  if {$best eq ""} {
    return [lindex $::tree 0]
  }
  return [lindex $best 0]
}

# Each memory is clocked memory_lead ahead of the registers that feed it at
# the slow corner, so that its hold is met by skew rather than by delay
# cells. A buffer at the memory drives the clock pins of both its gates from
# a tree buffer of about the right arrival, so the lead is counted at the
# memory's pins, behind the gates. The first choice takes the tap buffer's
# delay as tap_delay and each gate's as memory_gate_delay.
#
# Where the memories stand far from the tree, the wire to each tap would load
# the tree buffer and delay every register below it. A source buffer next to
# the tree buffer then drives that wire instead, and only its input loads the
# tree.
proc source_delay {source node} {
  if {$source eq ""} {
    return 0.0
  }
  return [expr {[arrival [$source getName]/Y] - [arrival [$node getName]/Y]}]
}

proc place_next_to {inst node} {
  set box [$node getBBox]
  $inst setLocation [$box xMax] [$box yMin]
}

set taps  {}
set index 0
foreach memory $memories {
  set pair [dict get $gates [$memory getName]]
  set x 0
  set y 0
  foreach gate $pair {
    set box [$gate getBBox]
    incr x [expr {[$box xCenter] / [llength $pair]}]
    incr y [expr {[$box yCenter] / [llength $pair]}]
  }
  set aim  [expr {[feeder_arrival $memory] - $memory_lead - $memory_gate_delay - $tap_delay - $tap_source_delay}]
  set node [tree_node $aim $x $y $tap_wire_delay]

  set loads {}
  foreach gate $pair {
    set term [$gate findITerm $gate_clock_pin]
    set parked_net [$term getNet]
    $term disconnect
    $term connect [[$node findITerm Y] getNet]
    odb::dbNet_destroy $parked_net
    lappend loads "[$gate getName]/$gate_clock_pin"
  }
  set buffer [insert_buffer -buffer_cell [lindex $memory_tap_buffers 0] -load_pins $loads \
    -location [list [expr {$x / double([microns 1])}] [expr {$y / double([microns 1])}]] \
    -buffer_name memory_tap_$index -net_name memory_tap_$index]
  set buffer [[block] findInst [get_full_name $buffer]]

  set source ""
  if {$tap_source_buffer ne ""} {
    set box    [$node getBBox]
    set source [insert_buffer -buffer_cell $tap_source_buffer -load_pins [list [$buffer getName]/A] \
      -location [list [expr {[$box xMax] / double([microns 1])}] [expr {[$box yMin] / double([microns 1])}]] \
      -buffer_name memory_tap_source_$index -net_name memory_tap_wire_$index]
    set source [[block] findInst [get_full_name $source]]
  }
  lappend taps [list $memory $buffer $x $y $tap_wire_delay $source]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Each round measures the tap buffer's delay, the source buffer's and the
# wire's ps a micron of the last choice, and chooses again, half a delay
# buffer early.
for {set round 0} {$round < $tap_rounds} {incr round} {
  set measured {}
  foreach tap $taps {
    lassign $tap memory buffer x y wire source
    set head     [expr {$source eq "" ? $buffer : $source}]
    set input    [$head findITerm A]
    set node     [[driver_of [$input getNet]] getInst]
    set box      [$node getBBox]
    set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double([microns 1])}]
    set launch   [expr {[arrival [$node getName]/Y] + [source_delay $source $node]}]
    if {$distance > 5} {
      set wire [expr {([arrival [$buffer getName]/A] - $launch) / $distance}]
    }
    set delay [expr {[arrival [$memory getName]/[lindex $memory_clock_pins 0]] - [arrival [$buffer getName]/A]}]
    set aim   [expr {[feeder_arrival $memory] - $memory_lead - $delay - [source_delay $source $node] - $tap_delay_step / 2.0}]
    set node  [tree_node $aim $x $y $wire]
    $input disconnect
    $input connect [[$node findITerm Y] getNet]
    if {$source ne ""} {
      place_next_to $source $node
    }
    lappend measured [list $memory $buffer $x $y $wire $source]
  }
  set taps $measured
  estimate_parasitics -placement
}
if {$tap_source_buffer ne ""} {
  detailed_placement
  estimate_parasitics -placement
}

# The rounds' model of the wire and source buffer can swing between tree
# levels and leave a memory late, or earlier than the trim can reach. Such
# a memory is tried on the nearest tree buffers of suitable arrival, each
# measured in turn, and keeps the one that leaves the least lead to trim,
# or else the earliest.
proc connect_tap {tap node} {
  lassign $tap memory buffer x y wire source
  set head  [expr {$source eq "" ? $buffer : $source}]
  set input [$head findITerm A]
  $input disconnect
  $input connect [[$node findITerm Y] getNet]
  if {$source ne ""} {
    place_next_to $source $node
  }
}

set trim_most [expr {$tap_delays_most * $tap_delay_step}]
set searched  0
foreach tap $taps {
  lassign $tap memory buffer x y
  set excess [expr {[lead $memory] - $memory_lead}]
  if {$excess >= -$tap_tolerance / 2.0 && $excess <= $trim_most} {
    continue
  }
  set latest     [expr {[feeder_arrival $memory] - $memory_lead - $memory_gate_delay - $tap_delay}]
  set candidates {}
  foreach inst $tree {
    set arrival [arrival [$inst getName]/Y]
    if {$arrival <= $latest && $arrival >= $latest - $tap_search_span} {
      set box [$inst getBBox]
      lappend candidates [list $inst [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]]
    }
  }
  set best {}
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 $tap_search_nodes-1] {
    set node [lindex $candidate 0]
    connect_tap $tap $node
    estimate_parasitics -placement
    set excess [expr {[lead $memory] - $memory_lead}]
    set fits   [expr {$excess >= -$tap_tolerance / 2.0}]
    if {$best eq "" || ($fits && ![lindex $best 2]) ||
        ($fits && $excess < [lindex $best 1]) || (!$fits && ![lindex $best 2] && $excess > [lindex $best 1])} {
      set best [list $node $excess $fits]
    }
  }
  if {$best ne ""} {
    connect_tap $tap [lindex $best 0]
    puts [format "memory tap: %s measured on %d tree buffers, %s leaves %.1f ps to trim" \
      [$memory getName] [llength [lrange $candidates 0 $tap_search_nodes-1]] [[lindex $best 0] getName] [lindex $best 1]]
    incr searched
  }
}
if {$searched} {
  detailed_placement
  estimate_parasitics -placement
}

# The tree's levels lie tens of ps apart. The lead is then trimmed by the
# tap buffer's size, and by delay buffers ahead of it while each one brings
# the lead nearer.
set trims [dict create]
foreach tap $taps {
  lassign $tap memory buffer x y
  set best {}
  foreach size $memory_tap_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set miss [expr {abs([lead $memory] - $memory_lead)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $size]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]

  set head  [$buffer getName]
  set added 0
  while {$added < $tap_delays_most && [lindex $best 0] > $tap_delay_step / 2.0} {
    set delay [insert_buffer -buffer_cell [lindex $tap_delay_buffers 0] -load_pins [list $head/A] \
      -location [list [expr {$x / double([microns 1])}] [expr {$y / double([microns 1])}]] \
      -buffer_name [$buffer getName]_delay -net_name [$buffer getName]_delay]
    set delay [[block] findInst [get_full_name $delay]]
    estimate_parasitics -placement
    set found {}
    foreach cell $tap_delay_buffers {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      set miss [expr {abs([lead $memory] - $memory_lead)}]
      if {$found eq "" || $miss < [lindex $found 0]} {
        set found [list $miss $cell]
      }
    }
    if {[lindex $found 0] >= [lindex $best 0]} {
      remove_buffers [list [$delay getName]]
      break
    }
    $delay swapMaster [[ord::get_db] findMaster [lindex $found 1]]
    set best  $found
    set head  [$delay getName]
    incr added
  }
  dict set trims [$memory getName] [format "%s and %d delay buffers, lead %.1f ps before placement" \
    [[$buffer getMaster] getName] $added [lead $memory]]
}
detailed_placement
estimate_parasitics -placement

set astray 0
foreach tap $taps {
  lassign $tap memory buffer
  set leads {}
  foreach pin $memory_clock_pins {
    set gate [memory_gate $memory $pin]
    set gate_delay [expr {[arrival [$memory getName]/$pin] - [arrival [$gate getName]/$gate_clock_pin]}]
    lappend leads [format "%s %5.1f ps (gate %4.1f)" $pin [lead $memory $pin] $gate_delay]
    if {abs([lead $memory $pin] - $memory_lead) > $tap_tolerance} {
      incr astray
    }
  }
  puts [format "memory tap: %-36s feeders %6.1f ps, lead %s" [$memory getName] [feeder_arrival $memory] [join $leads ", "]]
  puts "memory tap: [$memory getName] [dict get $trims [$memory getName]]"
}
if {$astray} {
  error "memory taps: $astray memories clocked more than $tap_tolerance ps from a lead of $memory_lead ps"
}

# Hardened blocks are balanced by the tree builder against the insertion
# delay that their timing views give. The report puts their clock pins
# beside the registers' mean arrival.
set sum   0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock [get_clocks $memory_clock]] {
  if {![get_property [get_property $pin instance] is_macro]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
puts [format "clock: %d registers on %s, mean arrival %.1f ps" $count $memory_clock [expr {$sum / $count}]]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $memory_master} {
    puts [format "block clock: %s/%s at %.1f ps" [$inst getName] $memory_clock [arrival [$inst getName]/$memory_clock]]
  }
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ============================================================================
# Stage checks and timing
# ============================================================================

check_macros
check_supplies
check_clock_pins
check_memory_gates
check_port_buffers
report_stage cts

close_stage 7_cts
