# Gate netlist reading

# Net and instance names are kept without the escape and its closing space, so that an escaped bit name and
# a port bit read alike.
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return $text
}

# output or input pins of every cell, from the kit's models
proc read_cell_pins {model_file {direction output}} {
  set found [dict create]
  set module ""
  set channel [open $model_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} continue
    if {$module ne "" && [regexp "^\\s*$direction\\s+(\[^;\]+);" $line -> names]} {
      foreach name [split $names ,] { dict lappend found $module [string trim $name] }
    }
  }
  close $channel
  return $found
}
proc read_cell_outputs {model_file} { read_cell_pins $model_file output }

# Read a flat netlist with one instance a statement. Fills
#   ::cell(inst)         cell of each instance
#   ::pins(inst)         dict of pin to net
#   ::driver(net)        {inst pin} of the output that drives the net, or {assign source}
#   ::port_dir(name)     input or output, for every port bit
#   ::written(net)       the net as the netlist writes it, where that differs from its plain name
proc read_netlist {path outputs} {
  array unset ::cell
  array unset ::pins
  array unset ::driver
  array unset ::port_dir
  array unset ::written
  set channel [open $path]
  set text [read $channel]
  close $channel
  set statement ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match /\** $line]} continue
    if {[string index $line end] ne ";"} {
      append statement " " $line
      continue
    }
    if {$statement ne ""} {
      set line [string trim "$statement $line"]
      set statement ""
    }
    if {[string match "wire *" $line] || [string match "reg *" $line]} continue

    # port directions, bit by bit
    if {[string match "input *" $line] || [string match "output *" $line]} {
      regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+);$} $line -> dir msb lsb names
      foreach name [split $names ,] {
        set name [plain_name $name]
        if {$msb eq ""} {
          set ::port_dir($name) $dir
        } else {
          foreach bit [lseq_between $msb $lsb] { set ::port_dir($name\[$bit\]) $dir }
        }
      }
      continue
    }

    # continuous assignments act as buffers
    if {[string match "assign *" $line]} {
      if {[regexp {^assign\s+(.+?)\s*=\s*(.+);$} $line -> target source]} {
        set ::driver([plain_name $target]) [list assign [plain_name $source]]
      }
      continue
    }

    # instances: cell, name, then named pins
    set open [string first ( $line]
    if {$open < 0} continue
    set head [string trim [string range $line 0 $open-1]]
    set space [string first " " $head]
    if {$space < 0} continue
    set master [string range $head 0 $space-1]
    if {$master in {module endmodule}} continue
    set name [plain_name [string range $head $space+1 end]]
    set body [string range $line $open end]
    set ::cell($name) $master
    set connections [dict create]
    set driving [expr {[dict exists $outputs $master] ? [dict get $outputs $master] : {}}]
    foreach {-> pin text} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set net [plain_name $text]
      if {[string index [string trim $text] 0] eq "\\"} { set ::written($net) "[string trim $text] " }
      dict set connections $pin $net
      if {$pin in $driving && $net ne ""} {
        set ::driver($net) [list $name $pin]
      }
    }
    set ::pins($name) $connections
  }
  return [array size ::cell]
}

proc lseq_between {first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set values {}
  for {set i $first} {$i != $last + $step} {incr i $step} { lappend values $i }
  return $values
}

# buffers, delay cells and inverters, which a trace passes through
proc is_buffer {master} { expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} }
proc is_inverter {master} { string match {sg13g2_inv_*} $master }

# Follow a net back through buffers, delay cells, inverters and assignments to the cell that drives it. Returns
# {inst pin inversions}, or {port name inversions} for a primary input, or {none net inversions}.
proc trace_driver {net} {
  set inversions 0
  for {set steps 0} {$steps < 1000} {incr steps} {
    if {![info exists ::driver($net)]} {
      if {[info exists ::port_dir($net)] && $::port_dir($net) eq "input"} { return [list port $net $inversions] }
      return [list none $net $inversions]
    }
    lassign $::driver($net) inst pin
    if {$inst eq "assign"} {
      set net $pin
      continue
    }
    set master $::cell($inst)
    if {[is_buffer $master] || [is_inverter $master]} {
      if {[is_inverter $master]} { incr inversions }
      set net [dict get $::pins($inst) A]
      continue
    }
    return [list $inst $pin $inversions]
  }
  return [list none $net $inversions]
}

# a net as Verilog text
proc written_net {net} {
  if {[info exists ::written($net)]} { return $::written($net) }
  return $net
}

# Copy a netlist with some pins connected elsewhere: edits is a dict of inst to a dict of pin to new net text.
proc write_edited_netlist {source target edits} {
  set input [open $source]
  set output [open $target w]
  set current ""
  set done 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $line -> name]} {
      set name [plain_name $name]
      set current [expr {[dict exists $edits $name] ? $name : ""}]
    }
    if {$current ne ""} {
      dict for {pin net} [dict get $edits $current] {
        if {[regsub "\\.$pin\\s*\\(\[^()\]*\\)" $line ".$pin\($net\)" line]} { incr done }
      }
    }
    puts $output $line
  }
  close $input
  close $output
  return $done
}

# Spare cells: instances named spare_ whose inputs all lie on nets of spare tie cells and whose outputs
# drive nothing. The name alone is never trusted, so that a functional cell given such a name still fails.
# Fills ::spare(inst) with the cell of each one that passes, and returns the problems of the rest.
proc find_spares {outputs inputs} {
  array unset ::spare
  set readers [dict create]
  foreach inst [array names ::cell] {
    set driving [expr {[dict exists $outputs $::cell($inst)] ? [dict get $outputs $::cell($inst)] : {}}]
    dict for {pin net} $::pins($inst) {
      if {$net ne "" && $pin ni $driving} { dict lappend readers $net $inst }
    }
  }
  foreach net [array names ::driver] {
    if {[lindex $::driver($net) 0] eq "assign"} { dict lappend readers [lindex $::driver($net) 1] "assignment to $net" }
  }
  foreach port [array names ::port_dir] {
    if {$::port_dir($port) eq "output"} { dict lappend readers $port "port $port" }
  }

  # ties first: each must feed spare cells alone
  set ties [dict create]
  set problems {}
  foreach inst [array names ::cell spare_*] {
    if {$::cell($inst) ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [lindex [dict values $::pins($inst)] 0]
    set others [lsearch -all -inline -not -glob [expr {[dict exists $readers $net] ? [dict get $readers $net] : {}}] spare_*]
    if {[llength $others]} {
      lappend problems "$inst drives [lindex $others 0], which is no spare cell"
    } else {
      dict set ties $inst $::cell($inst)
      set ::spare($inst) $::cell($inst)
    }
  }

  # the rest: every input on such a tie, every output unread
  foreach inst [array names ::cell spare_*] {
    set master $::cell($inst)
    if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
    if {![dict exists $inputs $master]} {
      lappend problems "$inst is a $master, which has no model"
      continue
    }
    set fault ""
    foreach pin [dict get $inputs $master] {
      set net [expr {[dict exists $::pins($inst) $pin] ? [dict get $::pins($inst) $pin] : ""}]
      set source [expr {[info exists ::driver($net)] ? [lindex $::driver($net) 0] : ""}]
      if {$net eq "" || ![dict exists $ties $source]} {
        set fault "input $pin is on [expr {$net eq "" ? "no net" : "net $net"}], not on a spare tie"
        break
      }
    }
    foreach pin [dict get $outputs $master] {
      if {$fault ne "" || ![dict exists $::pins($inst) $pin]} continue
      set net [dict get $::pins($inst) $pin]
      if {$net ne "" && [dict exists $readers $net]} { set fault "output $pin drives [lindex [dict get $readers $net] 0]" }
    }
    if {$fault eq ""} { set ::spare($inst) $master } else { lappend problems "$inst is named as a spare, but its $fault" }
  }
  return $problems
}

# spare flops whose reset is held by a low tie, and the problems of those whose reset is not
proc held_spare_flops {} {
  set held {}
  set problems {}
  foreach inst [lsort -dictionary [array names ::spare]] {
    if {![dict exists $::pins($inst) RESET_B]} continue
    set tie [lindex $::driver([dict get $::pins($inst) RESET_B]) 0]
    if {$::cell($tie) eq "sg13g2_tielo"} { lappend held $inst } else { lappend problems "spare flop $inst has its reset tied inactive" }
  }
  return [list $held $problems]
}
