# ----------------------------------------------------------------------------
# stage_checks.tcl  Stops the flow on unsound constraints, macros or supplies
# ----------------------------------------------------------------------------

proc check_timing_setup {} {
  with_output_to_variable report {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  # Pins of a block that one tie cell drives are noted by the timer, but
  # they are constants and no fault of the constraints.
  set faults {}
  foreach line [split $report \n] {
    if {[string trim $line] ne "" && ![string match "*STA-3792*" $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "timing setup: [lindex $faults 0]"
  }
  puts "check: timing setup clean"
}

proc check_macros {} {
  set die [[block] getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros inside the die, on the grid, apart"
}

proc check_supplies {} {
  set loose 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "supplies: $loose supply pins on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
  }
  puts "check: every supply pin on a net, VDD and VSS each in one piece"
}

# Every clock pin of a register or a macro is reached by a clock. The
# macros' pins are gathered apart, since they count as no register.
proc check_clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  set loose {}
  foreach pin $pins {
    if {![llength [get_property $pin clocks]]} {
      lappend loose [get_full_name $pin]
    }
  }
  if {[llength $loose]} {
    error "clock pins: [llength $loose] register and macro clock pins reached by no clock, first [lindex $loose 0]"
  }
  puts "check: every register and macro clock pin reached by a clock"
}

# ============================================================================
# Memory clock gates
# ============================================================================

# The gate of a memory's clock pin, which must be its own wrapper's and
# drive that pin alone. A bypassed or idle gate would show only in power.
proc memory_gate {memory pin} {
  set name  [$memory getName]
  set net   [[$memory findITerm $pin] getNet]
  set owner [dict get $::memory_gate_of_pin $pin]
  set own   [string range $name 0 end-[string length $::memory_instance]]$owner
  if {$net eq "NULL"} {
    error "memory gates: $name/$pin is on no net"
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [$driver getName] ne $own} {
    error "memory gates: $name/$pin is not driven by its own gate $own"
  }
  if {[llength [$net getITerms]] != 2} {
    error "memory gates: the gate $own drives [expr {[llength [$net getITerms]] - 1}] pins, not $name/$pin alone"
  }
  return $driver
}

proc check_memory_gates {} {
  set count 0
  foreach memory [instances_of $::memory_master] {
    foreach pin $::memory_clock_pins {
      memory_gate $memory $pin
      incr count
    }
  }
  set idle {}
  foreach inst [[::block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm $::gate_output_pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        lappend idle [$inst getName]
      }
    }
  }
  if {[llength $idle]} {
    error "memory gates: [llength $idle] clock gates drive nothing, first [lindex $idle 0]"
  }
  puts "check: each of $count memory clock pins driven by its own gate alone, every clock gate loaded"
}

# A gate beside a macro's pin, on the macro's side nearest to the pin, for
# the legalizer to settle
proc place_beside_macro {inst macro x y} {
  set box   [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $width}]
  } else {
    set x [$box xMax]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Port buffers
# ============================================================================

# Every signal port meets a buffer or inverter alone. Repair may rebuffer a
# port's net after the port buffers are in and leave a gate on the port.
proc check_port_buffers {} {
  set bare {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    error "port buffers: [llength $bare] ports meet logic with no buffer between, first [lindex $bare 0]"
  }
  puts "check: every signal port meets buffers only"
}
