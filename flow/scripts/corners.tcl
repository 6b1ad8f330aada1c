# Wire values of the sign-off corners

# Sign-off times the slow corner on maximum and the fast corner on minimum wire capacitance, so the flow's
# estimates and extractions take the same factors on the platform's nominal values. Vias keep the resistance
# of the kit's technology LEF, as in sign-off's extraction; the platform's RC settings would set them ten times
# lower.
proc corner_cap_scale {corner} {
  return $::env(RC_[string toupper $corner]_CAP_SCALE)
}

# set each corner's layer and wire values from the platform's nominal ones, vias left out
proc set_corner_rc {corners} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set pattern {^\s*(set_layer_rc|set_wire_rc)\s+(-layer\s+\S+|-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$}
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set scale [corner_cap_scale $corner]
    set count 0
    foreach line $lines {
      if {[regexp $pattern $line -> command target resistance capacitance]} {
        $command {*}$target -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$options
        incr count
      }
    }
    if {$count < 6} {
      error "corners: found $count layer and wire values in the platform's RC settings"
    }
    puts "corners: $corner wire capacitance scaled by $scale on $count values"
  }
}

# write a copy of the extraction rules with every capacitance scaled for the corner
# In each table row the second and third numbers are capacitances and the fourth a resistance.
proc corner_rules {corner} {
  set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set scale [corner_cap_scale $corner]
  file mkdir $::env(FLOW_DIR)/rules
  set scaled $::env(FLOW_DIR)/rules/rcx_$corner.rules
  set in [open $rules]
  set out [open $scaled w]
  set count 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
        && [string is double -strict $distance] && [string is double -strict $resistance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
      incr count
    }
    puts $out $line
  }
  close $in
  close $out
  if {$count < 1000} {
    error "corners: scaled only $count rows of $rules"
  }
  return $scaled
}

# extract the routed layout once for each corner, with its own rules, and read the result at that corner
proc read_corner_parasitics {prefix corners} {
  foreach corner $corners {
    extract_parasitics -ext_model_file [corner_rules $corner]
    write_spef ${prefix}_$corner.spef
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${prefix}_$corner.spef
    } else {
      read_spef ${prefix}_$corner.spef
    }
  }
}

# leave the hold of port paths to the hold pass at the fast corner alone
# With both corners loaded, the port budgets count from one register for both, which lies off the fast
# corner's mean arrival; hold repair then padded outputs with delay cells that sign-off's slow corner
# counts against setup. Register-to-register hold is repaired here as before.
proc skip_port_hold {} {
  set inputs [lmap port [all_inputs] {expr {[sta::is_clock_src [sta::get_port_pin $port]] ? [continue] : $port}}]
  set_false_path -hold -from $inputs
  set_false_path -hold -to [all_outputs]
}
