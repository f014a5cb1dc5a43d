# ----------------------------------------------------------------------------
# early_clock.tcl  Delay buffers for registers clocked early
# ----------------------------------------------------------------------------

# Registers on lightly loaded branches far from the rest, such as the lanes'
# reset stations in the channels, see the routed clock up to 40 ps before
# the others, although the tree builder balanced them on estimated wires.
# Each register more than early_clock_limit ps ahead of the registers' mean
# gets delay buffers at its clock pin while they bring it nearer to the mean.
# Memories and hardened blocks keep the clock that the tree gave them.
# Returns the number of buffers added.
proc balance_early_registers {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::memory_clock]] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $pins]}]

  set early {}
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] < $mean - $::early_clock_limit} {
      lappend early [get_full_name $pin]
    }
  }

  set index 0
  foreach pin_name $early {
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set inst   [[block] findInst [get_full_name [get_property [get_pins $pin_name] instance]]]
    lassign [$inst getLocation] x y
    set head   $pin_name
    set best   [expr {abs($mean - $before)}]
    set added  0
    while {$added < $::early_clock_delays && $best > $::early_clock_limit} {
      set delay [insert_buffer -buffer_cell [lindex $::tap_delay_buffers 0] -load_pins [list $head] \
        -location [list [expr {$x / double([microns 1])}] [expr {$y / double([microns 1])}]] \
        -buffer_name early_clock_$index -net_name early_clock_$index]
      set delay [[block] findInst [get_full_name $delay]]
      incr index
      set found {}
      foreach cell $::tap_delay_buffers {
        $delay swapMaster [[ord::get_db] findMaster $cell]
        set miss [expr {abs($mean - [get_property [get_pins $pin_name] arrival_max_rise])}]
        if {$found eq "" || $miss < [lindex $found 0]} {
          set found [list $miss $cell]
        }
      }
      if {[lindex $found 0] >= $best} {
        remove_buffers [list [$delay getName]]
        break
      }
      $delay swapMaster [[ord::get_db] findMaster [lindex $found 1]]
      set best [lindex $found 0]
      set head [$delay getName]/A
      incr added
    }
    puts [format "early register: %-40s %6.1f ps to %6.1f ps, mean %6.1f ps, %d delay buffers" \
      $pin_name $before [get_property [get_pins $pin_name] arrival_max_rise] $mean $added]
  }
  return $index
}
