# ======================================================================
# port_slack.tcl
# Worst setup and hold slack through each port of each tile instance
# ======================================================================

# Sourced by scripts/flat_timing.tcl, where the tiles are netlists and a
# tile's port is a hierarchical pin, and by scripts/abstract_ports.tcl,
# where the tiles are their Liberty views and a port is a leaf pin.
#
# A hierarchical pin has no timing node, so a port is timed at the leaf
# pins that the paths through it must pass: for an input, the tile's
# cells on the port's net inside the tile; for an output, the loads on
# its net outside, followed into any tile that it enters. Clock and
# supply ports are left out.
#
# A port's slack is that of the worst path through its leaf pins, over
# every path group. A pin's slack_max and slack_min properties are not
# used for it, because a pin's required time can carry the clock
# reconvergence credit of another path through the pin. They are written
# beside it for comparison.

# Leaf input pins on a net, entering tiles through their input pins
proc port_leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[$pin is_hierarchical]} {
      lappend loads {*}[port_leaf_loads [[$pin term] net]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Worst slack property of one side over pins, in ps; "none" where no
# path is constrained
proc worst_pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} { error "slack_$side of [get_full_name $pin] not a number: $slack" }
    if {abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Worst path slack through each list of leaf pins, as a list of
# {max min} in ps, "none" where no constrained path passes.
#
# One search with -through on many ports returns one path an endpoint,
# so the ports are shared out between searches in which no two ports
# reach a common endpoint. Every endpoint of a search is then reached
# through exactly one port, and that port's worst path is the worst of
# its endpoints' paths. The fanout is traced through disabled arcs and
# constants too, which can only keep ports apart.
proc port_path_slacks {leaf_lists} {
  set searches {}
  set endpoint_counts {}
  set port 0
  foreach leaves $leaf_lists {
    set endpoints {}
    if {[llength $leaves]} {
      set endpoints [get_fanout -from $leaves -endpoints_only -flat -trace_arcs all]
    }
    set search 0
    foreach members $searches {
      set clash 0
      foreach endpoint $endpoints {
        if {[info exists owner($search,$endpoint)]} { set clash 1; break }
      }
      if {!$clash} break
      incr search
    }
    if {$search == [llength $searches]} {
      lappend searches {}
      lappend endpoint_counts 0
    }
    set worst($port,max) none
    set worst($port,min) none
    lset searches $search end+1 $port
    foreach endpoint $endpoints { set owner($search,$endpoint) $port }
    lset endpoint_counts $search [expr {[lindex $endpoint_counts $search] + [llength $endpoints]}]
    incr port
  }

  # One search for both sides. Each path group holds one path an
  # endpoint, so a count above the endpoints returns every one.
  # Every search repeats the warning that clk and apb_clk have no common
  # period, which their set_max_delay crossings make harmless.
  suppress_msg 1010
  set search 0
  foreach members $searches endpoint_count $endpoint_counts {
    set pins {}
    foreach port $members { lappend pins {*}[lindex $leaf_lists $port] }
    if {![llength $pins]} { incr search; continue }
    set path_ends [find_timing_paths -through $pins -path_delay min_max \
      -group_path_count [expr {$endpoint_count + 1}] -endpoint_path_count 1]
    foreach path_end $path_ends {
      set endpoint [get_property $path_end endpoint]
      if {![info exists owner($search,$endpoint)]} {
        error "a path through the ports ends at [get_full_name $endpoint], outside their fanout"
      }
      set port $owner($search,$endpoint)
      set through [[$path_end path] pins]
      set passed 0
      foreach leaf [lindex $leaf_lists $port] {
        if {[lsearch -exact $through $leaf] >= 0} { set passed 1; break }
      }
      if {!$passed} {
        error "the path to [get_full_name $endpoint] passes no leaf pin of the port that reaches it"
      }
      set side [$path_end min_max]
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "path slack to [get_full_name $endpoint] ($side) not a finite number: $slack"
      }
      if {$worst($port,$side) eq "none" || $slack < $worst($port,$side)} { set worst($port,$side) $slack }
    }
    incr search
  }
  unsuppress_msg 1010

  set slacks {}
  for {set port 0} {$port < [llength $leaf_lists]} {incr port} {
    lappend slacks [lmap side {max min} {
      expr {$worst($port,$side) eq "none" ? "none" : [format %.1f $worst($port,$side)]}
    }]
  }
  return [list $slacks [llength $searches]]
}

# One line a port: tile, port, direction, setup and hold slack of the
# worst path, and the same as the leaf pins' properties. The file names
# how it was timed in its first line.
proc write_port_slacks {path tile_names timing} {
  set ports {}
  foreach tile $tile_names {
    foreach pin [get_pins $tile/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port in {clk VDD VSS}} continue
      set direction [get_property $pin direction]
      if {[$pin is_hierarchical]} {
        if {$direction eq "input"} {
          set leaves [port_leaf_loads [[$pin term] net]]
        } elseif {$direction eq "output"} {
          set leaves [port_leaf_loads [$pin net]]
        } else {
          error "[get_full_name $pin]: direction $direction"
        }
      } else {
        set leaves [list $pin]
      }
      lappend ports [list $tile $port $direction $leaves]
    }
  }
  if {![llength $ports]} { error "no tile port found" }

  # Properties first, since a filtered search leaves its pins' arrivals
  # to be found again
  set properties [lmap entry $ports {
    list [worst_pin_slack [lindex $entry 3] max] [worst_pin_slack [lindex $entry 3] min]
  }]
  lassign [port_path_slacks [lmap entry $ports {lindex $entry 3}]] slacks searches

  set out [open $path w]
  puts $out "# Generated by scripts/port_slack.tcl: $timing"
  puts $out [join {tile port direction setup_ps hold_ps setup_property_ps hold_property_ps} "\t"]
  foreach entry $ports slack $slacks property $properties {
    puts $out [join [concat [lrange $entry 0 2] $slack $property] "\t"]
  }
  close $out
  puts "port slacks: [llength $ports] ports in $searches path searches"
  return [llength $ports]
}
