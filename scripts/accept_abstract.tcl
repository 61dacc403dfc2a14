proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "accept abstract: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

proc record {args} {
  puts $::record [join $args \t]
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_name $object]
}

# Worst slack of each port against each clock at its other end: the capturing clock of an input,
# the launching clock of an output. The clock at the port's own end is kept for the model's delays.
proc measure_ports {} {
  foreach kind {in out} {
    set ports [expr {$kind eq "in" ? [all_inputs] : [all_outputs]}]
    foreach port $ports {
      set name [get_full_name $port]
      foreach delay {max min} {
        set worst [dict create]
        if {$kind eq "in"} {
          set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        foreach path $paths {
          set near [name_of [get_property $path startpoint_clock]]
          set far [name_of [get_property $path endpoint_clock]]
          if {$kind eq "out"} {
            lassign [list $far $near] near far
          }
          set slack [get_property $path slack]
          if {![dict exists $worst $far] || $slack < [lindex [dict get $worst $far] 0]} {
            dict set worst $far [list $slack $near]
          }
        }
        dict for {far entry} $worst {
          record $kind $delay $name $far {*}$entry
        }
      }
    }
  }
}

set role [need ACCEPT_ROLE]
set ::record [open [need ACCEPT_OUT] w]
foreach liberty [need ACCEPT_LIBERTY] {
  read_liberty $liberty
}

# ROUTED LAYOUT
# Port delays become 0 against their own clocks and uncertainty goes, so each slack reads as the
# figure that the timing view holds for the port. The drivers go as well, as they did when the
# views were written, and the clock tree counts from the port. Derates for the whole design are
# kept for the model's session, as a top would set its own.
if {$role eq "flat"} {
  read_db [need ACCEPT_DB]
  set ::loads {}
  set ::driver {}
  foreach command {set_input_delay set_output_delay} {
    rename $command ::sdc_$command
    proc $command {args} [string map [list @COMMAND@ ::sdc_$command] {
      set words {}
      set valued 0
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-clock -reference_pin}} {
          lappend words $word [lindex $args [incr index]]
        } elseif {!$valued && [string is double -strict $word]} {
          lappend words 0
          set valued 1
        } else {
          lappend words $word
        }
      }
      @COMMAND@ {*}$words
    }]
  }
  rename set_load ::sdc_set_load
  proc set_load {args} {
    lappend ::loads $args
    ::sdc_set_load {*}$args
  }
  rename set_timing_derate ::sdc_set_timing_derate
  proc set_timing_derate {args} {
    if {[string is double -strict [lindex $args end]]} {
      record derate {*}$args
    }
    ::sdc_set_timing_derate {*}$args
  }
  rename set_driving_cell ::sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ::driver [lrange $args 0 end-1]
  }
  source [need ACCEPT_SDC]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  read_spef [need ACCEPT_SPEF]

  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set edges [lmap time [$clock waveform] { sta::time_sta_ui $time }]
    record clock [get_name $clock] [get_property $clock period] {*}$edges $port
  }
  foreach entry $::loads {
    set value [lindex $entry end-1]
    foreach port [lindex $entry end] {
      record load [get_full_name $port] $value
    }
  }

  # Bounds that the SDC sets from input ports are not in the model, whose arcs for those ports are
  # plain clocked checks; the bounded slack is kept, then the ports are timed as the model has them
  foreach port [all_inputs] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set bounded([get_full_name $port]) $slack
    }
  }
  unset_path_exceptions -setup -from [all_inputs]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set slack [get_property $port slack_max]
    if {[info exists bounded($name)] && [string is double -strict $slack] && abs($slack - $bounded($name)) > 0.001} {
      record bound $name $bounded($name) $slack
    }
  }
  measure_ports

  # CLOCK TREES
  # The mean arrival with derates is what the port budgets count from. The trees are measured
  # without derates, as the model gives them: behind ramps at the slews of the model's tables, then
  # behind the constraints' driver as the clock-tree check measures them. The driver comes last,
  # since a later ramp does not replace it.
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    record mean [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
  ::sdc_set_timing_derate -early 1.0
  ::sdc_set_timing_derate -late 1.0
  set clock_ports [lmap clock [all_clocks] { lindex [get_property $clock sources] 0 }]
  foreach slew {0 5 10 20 40 80 160} {
    set_input_transition $slew $clock_ports
    foreach clock [all_clocks] {
      with_output_to_variable report [list report_clock_latency -clock $clock -digits 3]
      set edge ""
      foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} [string trim $line] -> edge]} {
          continue
        }
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
          record latency [get_name $clock] $slew $edge $early $late
          set edge ""
        }
      }
    }
  }
  if {[llength $::driver] == 0} {
    puts "accept abstract: the constraints set no driving cell for the clock ports"
    exit 2
  }
  ::sdc_set_driving_cell {*}$::driver $clock_ports
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set origin [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets -of_objects $port]] {
      get_property $pin arrival_max_rise
    }]]
    set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock $clock -clock_pins] {
      get_property $pin arrival_max_rise
    }]]
    record driven [get_name $clock] [get_property $port slew_max_rise] [expr {$latest - $origin}]
  }
}

# TIMING VIEW IN PLACE OF THE LAYOUT
# The clocks are propagated, so the arcs count as they stand; with ideal clocks the timer would take
# the model's own tree back out of them.
if {$role in {model ring}} {
  read_verilog [need ACCEPT_NETLIST]
  link_design [need ACCEPT_TOP]
  source [need ACCEPT_CONSTRAINTS]
  set_propagated_clock [all_clocks]
}
if {$role eq "model"} {
  measure_ports
}

# TWO SLICES ACROSS THE CHANNEL
if {$role eq "ring"} {
  foreach pin [get_pins u_west/ring_in_*] {
    set name [get_full_name $pin]
    foreach delay {max min} {
      set slack ""
      foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
      }
      if {$delay eq "max"} {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      } else {
        set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      }
      record ring $delay $name $slack $arrival
    }
  }
}

record done
close $::record
