# Class of a net for the noise report, by what it connects (OpenSTA
# commands only): clock, reset, PLL lock and control, handshake, partition
# input, or other. Nets of the first four classes must end with no net that
# neighbours throw, since a glitch there clocks or resets one part of the
# block alone.
proc net_class {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return other
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  foreach pin $pins {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      return clock
    }
  }
  if {[string match clknet* [get_full_name $net]]} {
    return clock
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {/(RESETN|SETN)$} $name] || [regexp {^u_(lane\d|dispatch)/rst_n$} $name]} {
      return reset
    }
  }
  foreach port $ports {
    if {[regexp {rst_n$} [get_full_name $port]]} {
      return reset
    }
  }
  foreach pin $pins {
    if {[string match u_pll/* [get_full_name $pin]]} {
      return pll
    }
  }
  foreach pin $pins {
    if {[regexp {u_\w+_source\.|u_sink\.} [get_full_name $pin]]} {
      return handshake
    }
  }
  foreach pin $pins {
    if {[regexp {^u_(lane\d|dispatch)/} [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      return partition_input
    }
  }
  return other
}
set protected_net_classes {clock reset pll handshake}
