# Capacitance spread of the extraction rules
#   tclsh flow/scripts/views_rc_spread.tcl RULES_DIR [MAX MIN]
# With MAX and MIN, fails unless they match the derived figures to two decimals.

proc say {text} {
  puts "views_rc_spread: $text"
  flush stdout
}

# capacitance rows of one rule set: {table row} -> coupling plus fringe, in pF per um
proc capacitances {path} {
  set file [open $path]
  set table ""
  set row 0
  set found [dict create]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal" && [lindex $words 2] ne "RESOVER"} {
      set table [lrange $words 0 end]
      set row 0
    } elseif {[lindex $words 0] eq "Metal"} {
      set table ""
    } elseif {$table ne "" && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      dict set found [list $table [incr row]] [expr {[lindex $words 1] + [lindex $words 2]}]
    }
  }
  close $file
  return $found
}

lassign $argv folder expected_max expected_min
set nominal [capacitances $folder/ihp-sg13g2.nom.magic.rules]
if {![dict size $nominal]} {
  say "FAIL no capacitance table in $folder/ihp-sg13g2.nom.magic.rules"
  exit 1
}

# mean ratio to nominal over every entry that both sets have
set status 0
foreach side {max min} {
  set other [capacitances $folder/ihp-sg13g2.$side.magic.rules]
  set sum 0.0
  set count 0
  dict for {key value} $nominal {
    if {$value <= 0 || ![dict exists $other $key]} continue
    set sum [expr {$sum + [dict get $other $key] / $value}]
    incr count
  }
  if {!$count} {
    say "FAIL no entry of the $side set matches the nominal one"
    exit 1
  }
  set spread($side) [format %.2f [expr {$sum / $count}]]
  say "$side rules: [format %.4f [expr {$sum / $count}]] times nominal over $count entries"
}

# held against the flow's settings
if {$expected_max ne ""} {
  if {$spread(max) != $expected_max || $spread(min) != $expected_min} {
    say "FAIL the settings scale by $expected_max and $expected_min, the rules give $spread(max) and $spread(min)"
    exit 1
  }
  say "settings $expected_max and $expected_min match the rules"
}
