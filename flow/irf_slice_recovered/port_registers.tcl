# ----------------------------------------------------------------------
# port_registers.tcl: clock arrival at the slice's port registers
# ----------------------------------------------------------------------

# Port registers take a port on D or SI, or drive one, through buffers,
# inverters and delay cells alone, as the top's flat timing finds them.
# Each arrival is midway between the early and the late one.
proc port_register_is_buffer {cell} {
  regexp {^(BUF|HB|INV)} [get_property $cell ref_name]
}

proc port_registers {} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }

  set found {}
  foreach port [get_ports -quiet *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] eq "clk" || $direction ni {input output}} {
      continue
    }
    set pending [get_nets -quiet -of_objects $port]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set side [expr {$direction eq "input" ? "input" : "output"}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
        set cell [get_property $pin instance]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
          if {$direction eq "output" || [get_property $pin name] in {D SI}} {
            dict set found $name 1
          }
        } elseif {[port_register_is_buffer $cell]} {
          set other [expr {$side eq "input" ? "output" : "input"}]
          lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $other"]]
        }
      }
    }
  }
  lsort -dictionary [dict keys $found]
}

# count, min, mean and max of the arrivals, in the session's time unit;
# one corner is loaded
proc port_register_arrivals {} {
  set values {}
  foreach name [port_registers] {
    set pin [get_pins $name/CLK]
    lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {![llength $values]} {
    return {count 0 min NaN mean NaN max NaN}
  }
  dict create count [llength $values] min [tcl::mathfunc::min {*}$values] \
    mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] max [tcl::mathfunc::max {*}$values]
}
