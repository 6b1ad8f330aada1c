# Flat timing at the ports of one corner

source flow/scripts/views_load.tcl

read_spef $views/$env(DESIGN_NAME)_$corner.spef
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

# ports compared with the timing model, by interface
set compared {
  axi       clk      {m_axi_arready m_axi_rvalid m_axi_rlast m_axi_rdata[0] m_axi_rdata[127]
                      m_axi_arvalid m_axi_araddr[6] m_axi_araddr[39] m_axi_rready}
  east      clk      {ntc_valid ntc_data[0] ntc_data[47] ntc_ready vrd_valid vrd_data[0] vrd_data[63]}
  key       clk      {key_valid key_addr[0] key_data[31] key_req}
  register  reg_clk  {reg_req reg_we reg_wdata[0] reg_addr[9] reg_ack reg_err reg_rdata[31]}
  tap       tck      {tms tdi tdo}
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# {clock edge rise_min rise_max fall_min fall_max} of one report_arrival or report_required line
proc times {command port clock} {
  with_output_to_variable text [list $command -digits 5 [get_ports $port]]
  if {![regexp "\\(($clock) (\\^|v)\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> name edge rise_min rise_max fall_min fall_max]} {
    error "views_flat: no $clock times at $port in '$text'"
  }
  return [list [expr {$edge eq "^" ? "rise" : "fall"}] $rise_min $rise_max $fall_min $fall_max]
}

# arrivals, slews and slacks under the mode's own budgets
set rows {}
foreach {interface clock ports} $compared {
  foreach port $ports {
    set object [get_ports $port]
    set arrival [lassign [times report_arrival $port $clock] edge]
    lappend rows [list $interface $port [get_property $object direction] $clock $edge {*}$arrival \
      [get_property $object slew_max_rise] [get_property $object slew_max_fall] \
      [get_property $object slack_max] [get_property $object slack_min]]
  }
}

# Required times with no clock uncertainty, since a timing model leaves uncertainty to the clock of the
# design that reads it.
set_clock_uncertainty 0 [all_clocks]
set index 0
foreach {interface clock ports} $compared {
  foreach port $ports {
    set required [lassign [times report_required $port $clock] edge]
    lset rows $index [linsert [lindex $rows $index] 9 {*}$required]
    incr index
  }
}

# one line a clock and a port
set file [open $views/compare/flat_$corner.tsv w]
puts $file "# corner $corner: clock name period slew_rise slew_fall"
puts $file "# port interface name direction clock edge arrival(rise_min rise_max fall_min fall_max)\
  required(rise_min rise_max fall_min fall_max) slew_rise slew_fall slack_max slack_min"
foreach clock {clk reg_clk tck} {
  set object [get_ports $clock]
  puts $file [join [list clock $clock [get_property [get_clocks $clock] period] \
    [get_property $object slew_max_rise] [get_property $object slew_max_fall]] \t]
}
foreach row $rows {
  puts $file [join [list port {*}$row] \t]
}
close $file
puts "views_flat: [llength $rows] ports at the $corner corner in $views/compare/flat_$corner.tsv"
