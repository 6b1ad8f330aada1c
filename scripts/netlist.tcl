# Gate netlist reading

# Net and instance names are kept without the escape and its closing space, so that an escaped bit name and
# a port bit read alike.
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return $text
}

# output pins of every cell, from the kit's models
proc read_cell_outputs {model_file} {
  set outputs [dict create]
  set module ""
  set channel [open $model_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} continue
    if {$module ne "" && [regexp {^\s*output\s+([^;]+);} $line -> names]} {
      foreach name [split $names ,] { dict lappend outputs $module [string trim $name] }
    }
  }
  close $channel
  return $outputs
}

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
