# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off views of one level, corner or mode
# ----------------------------------------------------------------------------

source flow/common.tcl

set corner  $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)
set writes  $::env(FLOW_WRITES)
set mode    func
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}
file mkdir $handoff

# ============================================================================
# Routed layout and extracted wires
# ============================================================================

read_libraries $corner
read_db $build/8_route.odb

# The kit's extraction rules hold one process model, so the slow and the
# fast parasitics differ only in the rounding of a few nets.
set clock_tree_built 1
source $platform/setRC.tcl
extract_parasitics {*}$extraction_options -ext_model_file $platform/rcx_patterns.rules

# ============================================================================
# Constraints
# ============================================================================

# Timing models are written without boundary drivers. The constraint files
# keep them, as the sign-off reads them.
if {"liberty" in $writes} {
  set timing_views 1
}
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Netlist and parasitics
# ============================================================================

if {"netlist" in $writes} {
  write_verilog $handoff/$design.v
}
if {"spef" in $writes} {
  write_spef $handoff/${design}_$corner.spef
}

# ============================================================================
# Constraints at the boundary
# ============================================================================

# Written with the reference registers that this layout's clock tree gives
# at this corner, and headed by a note of how the file was made.
if {"sdc" in $writes} {
  set sdc $handoff/${design}_$mode.sdc
  write_sdc $sdc.body
  set body [open $sdc.body]
  set text [read $body]
  close $body
  file delete $sdc.body

  set out [open $sdc w]
  puts $out "# [string repeat - 76]"
  puts $out "# ${design}_$mode.sdc  Constraints of the $mode mode at the boundary"
  puts $out "# [string repeat - 76]"
  puts $out "#"
  puts $out "# Written by flow/handoff.tcl from constraints/${level}_$mode.sdc, read on the"
  puts $out "# routed $design with extracted wires and propagated clocks at $corner."
  puts $out "# Port delays count from the register whose clock arrival is nearest the"
  puts $out "# mean of the registers at $corner, named by -reference_pin. Nothing is"
  puts $out "# sourced, so the file stands alone."
  puts $out "#"
  set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clock_names {
    puts $out [format "# Mean register clock arrival at %s: %s %.2f ps" $corner $clock [mean_clock_arrival $clock]]
  }
  puts $out "#"
  puts -nonewline $out $text
  close $out
}

# ============================================================================
# Supply pins
# ============================================================================

# A grid without terminals of its own gives a model without supply pins and
# an abstract whose supply pins cover every layer of the grid. Pins are made
# here from the straps on the layers that the chip's grid meets, after the
# netlist and parasitics are written, and the database is not saved.
set supply_pin_layers {M9}

proc add_supply_pins {layers} {
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    set shapes 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr shapes
      }
    }
    if {$shapes == 0} {
      error "handoff: [$net getName] has no strap on $layers"
    }
    puts "handoff: [$net getName] pin of $shapes straps on $layers"
  }
}

if {"liberty" in $writes || "abstract" in $writes} {
  add_supply_pins $supply_pin_layers
}

# ============================================================================
# Timing model and abstract
# ============================================================================

if {"liberty" in $writes} {
  write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
}
if {"abstract" in $writes} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
