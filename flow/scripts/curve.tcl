# Hilbert curve

# index of a point on a Hilbert curve over a 1024 x 1024 grid
proc hilbert_index {x y} {
  set index 0
  for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}
