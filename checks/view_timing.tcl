# Boundary timing of the partition views, one corner a session, in flat
# timing or through a view

set side $::env(SIDE)
set corner $::env(CORNER)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# Cells and macros at this corner
source checks/cell_libraries.tcl

# Netlists and parasitics
# Flat timing reads one SPEF in which each net that crosses an engine's edge
# is a single network. With one SPEF a level, each such net keeps only the
# top's part, and the driver inside the engine sees no wire at all.
if {$side eq "flat"} {
  read_verilog $::env(ENGINE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design rve_top
  read_spef $::env(FLAT_SPEF)
} elseif {$side eq "engine_view"} {
  read_liberty $::env(ENGINE_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design rve_top
  read_spef $::env(TOP_SPEF)
} elseif {$side eq "top_view"} {
  read_liberty $::env(TOP_VIEW)
  set cell [lindex [get_lib_cells */rve_top] 0]
  if {$cell eq ""} {
    error "$::env(TOP_VIEW) has no cell rve_top"
  }

  # One instance of the view, its ports wired to ports of the same names
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set direction [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
    if {[$port is_bus]} {
      set bits {}
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [get_name [$members next]]
        lappend bits $bit
        regexp {\[(\d+)\]$} $bit -> index
        lappend indices $index
      }
      $members finish
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
      lappend connections "    .$name\({[join $bits {, }]}\)"
    } else {
      lappend declarations "  $direction $name;"
      lappend connections "    .$name\($name\)"
    }
  }
  $ports finish
  set wrapper $::env(TOP_TABLE).v
  set out [open $wrapper w]
  puts $out "module rve_top_view ([join [lmap line $declarations {lindex [string trimright $line {;}] end}] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  rve_top u_top (\n[join $connections ",\n"]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design rve_top_view
  foreach pin [get_pins u_top/*] {
    set port [string range [get_full_name $pin] 6 end]
    if {[get_full_name [get_nets -of_objects $pin]] ne $port} {
      error "the view's pin $port is not wired to the port of its name"
    }
  }
} else {
  error "SIDE must be flat, engine_view or top_view"
}

# Constraints
# Port budgets are taken from the clock's edge, not from the mean register
# arrival, which differs between a flat session and one with views. The
# budgets then match in both, and only the boundary can differ.
set ::clock_tree_built 0
read_sdc constraints/rve_top.func.sdc
set_propagated_clock [all_clocks]

# With clock reconvergence pessimism removed, the slack that OpenSTA keeps
# at a pin inside a path was 16 ps off the path's own. Every path here
# crosses the boundary below the point where its clocks part, so the credit
# is the same through a view and flat, and it is left out.
set ::sta_crpr_enabled 0

# One line a quantity: boundary pin, point measured, quantity, value (ps)
proc value {pin quantity} {
  set time [get_property $pin $quantity]
  if {![string is double -strict $time]} {
    error "[get_full_name $pin] has no $quantity: $time"
  }
  if {$time > 1e20} {
    return inf
  }
  if {$time < -1e20} {
    return -inf
  }
  return [format %.3f $time]
}

proc put {out boundary point quantities} {
  foreach quantity $quantities {
    puts $out "$boundary\t[get_full_name $point]\t$quantity\t[value $point $quantity]"
  }
}

set arrivals {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
set slews {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
set slacks {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

proc in_engine {pin} {
  if {[get_property $pin is_hierarchical]} {
    return 1
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "rve_engine"}]
}

proc drives_anything {port_pin} {
  set net [[$port_pin term] net]
  if {$net eq "NULL"} {
    return 0
  }
  set members [$net connected_pin_iterator]
  set loads 0
  while {[$members has_next]} {
    set member [$members next]
    if {$member ne $port_pin && [get_property $member direction] eq "input"
        && ![get_property $member is_hierarchical]} {
      incr loads
    }
  }
  $members finish
  return [expr {$loads > 0}]
}

proc is_port {pin} {
  return [expr {[get_full_name $pin] in $::port_names}]
}
set port_names [lmap port [get_ports *] {get_full_name $port}]

# Engine pins, as the top's own cells see them
# An output is judged at the top's gates that it drives, an input by the
# slack of the paths through it and the slew that the top drives it with.
if {$side in {flat engine_view}} {
  set out [open $::env(ENGINE_TABLE) w]
  foreach engine $engines {
    set pins [get_pins $engine/*]
    if {![llength $pins]} {
      error "no pins on $engine"
    }
    foreach pin $pins {
      set boundary [get_full_name $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set top_pins {}
      set clock 0
      set constant 0
      set members [$net pin_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {![in_engine $member]} {
          lappend top_pins $member
          set clock [expr {$clock || [sta::is_clock $member]}]
          set constant [expr {$constant || [sta::pin_sim_logic_value $member] ne "X"}]
        }
      }
      $members finish
      if {$constant} {
        continue
      }

      # Clock pins: the slew that the top's tree gives them
      if {$clock} {
        foreach driver $top_pins {
          if {[get_property $driver direction] eq "output"} {
            put $out $boundary $driver $slews
          }
        }
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        foreach load $top_pins {
          if {[get_property $load direction] eq "input" && ![is_port $load]} {
            put $out $boundary $load [concat $arrivals $slews]
          }
        }
        continue
      }

      # Input: the engine's own first gates in flat timing, the view's pin otherwise
      if {$side eq "flat"} {
        set inner {}
        set members [$net connected_pin_iterator]
        while {[$members has_next]} {
          set member [$members next]
          if {[string match $engine/* [get_full_name $member]] && ![get_property $member is_hierarchical]
              && [get_property $member direction] eq "input"} {
            lappend inner $member
          }
        }
        $members finish
        foreach quantity $slacks {
          set worst inf
          foreach member $inner {
            set slack [value $member $quantity]
            if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} {
              set worst $slack
            }
          }
          puts $out "$boundary\t$boundary\t$quantity\t$worst"
        }
      } else {
        put $out $boundary $pin $slacks
      }
      foreach driver $top_pins {
        if {[get_property $driver direction] eq "output" || [is_port $driver]} {
          put $out $boundary $driver $slews
        }
      }
    }
  }
  close $out
}

# The top's own ports, at the SDC's driving cell and load
if {$side in {flat top_view}} {
  set out [open $::env(TOP_TABLE) w]
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    if {[sta::is_clock $pin]} {
      put $out $name $pin $slews
    } elseif {[get_property $port direction] eq "output"} {
      put $out $name $pin [concat $arrivals $slews]
    } elseif {![drives_anything $pin]} {
      # An input that drives nothing has no path, where OpenSTA reports its
      # input delay as slack.
      foreach quantity $slacks {
        puts $out "$name\t$name\t$quantity\tinf"
      }
      put $out $name $pin $slews
    } else {
      put $out $name $pin [concat $slacks $slews]
    }
  }
  close $out
}
puts "view_timing: $side $corner written"
