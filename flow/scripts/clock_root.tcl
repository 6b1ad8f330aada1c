# Clock root of a net

# find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} { return $root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set root_of($net) $root
  return $root
}
