# Functional constraints without drivers
#   tclsh flow/scripts/views_model_sdc.tcl SDC OUTPUT
# Writes SDC with the files that it sources from flow/ inlined and every set_driving_cell left out, since a
# timing model counts a port's driver into each of its arcs.

proc say {text} {
  puts "views_model_sdc: $text"
  flush stdout
}

# lines of one file, its own sources inlined
proc expand {path} {
  global dropped
  set file [open $path]
  set lines {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*source\s+(flow/\S+)\s*$} $line -> inner]} {
      lappend lines "# from $inner" {*}[expand $inner]
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "views_model_sdc: $path continues a set_driving_cell line, which this script does not follow"
      }
      lappend lines "# left out: $line"
      incr dropped
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

lassign $argv sdc output
set dropped 0
set lines [expand $sdc]
if {!$dropped} {
  say "FAIL $sdc sets no driving cell, so the variant would equal it"
  exit 1
}
set file [open $output w]
puts $file "# $sdc without set_driving_cell, written by flow/scripts/views_model_sdc.tcl"
puts $file [join $lines \n]
close $file
say "wrote $output, $dropped set_driving_cell line(s) left out"
