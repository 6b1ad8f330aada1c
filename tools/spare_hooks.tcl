# Router hooks of the spare stages

# a trial of edits that can be taken back, wires and all
proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}

# Route in detail and name the pins that the router could not enter. laypnr names them in DRT-0074 warnings
# ("No access point for INST/PIN") before it stops with DRT-0073, which gives the whole count ("N pins have
# none"), and names walled-in pins in DRT-9911 ("pins are walled in by ...: INST/PIN, ..."). Returns the
# named pins, the count that the stop gave (or the named count), and the route's error, empty if none.
proc route_naming_shut_pins {report verbose} {
  tee -variable log {catch {detailed_route -output_drc $report -verbose $verbose} failure}
  set pins {}
  foreach {line pin} [regexp -all -inline {No access point for (\S+)} $log] {
    lappend pins $pin
  }
  foreach {line names} [regexp -all -inline {pins are walled in by [^:]*: ([^\n]*)} $log] {
    foreach pin [split $names ", "] {
      if {[string match */* $pin]} {
        lappend pins $pin
      }
    }
  }
  set pins [lsort -unique $pins]
  set count [expr {[regexp {([0-9]+) pins have none} $log -> left] ? $left : [llength $pins]}]
  return [list $pins $count $failure]
}

# nets that the routers keep to a range of layers as far as they can, and those that left it
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc report_layer_misses {} {
  report_net_routing
}

# opens, dead ends, rings and joints of the wiring by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
