# Parasitics of the three corners

source flow/scripts/views_load.tcl

# extract once with the nominal rules
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $views/$env(DESIGN_NAME)_typ.spef

# Scale every capacitance of the maximum and minimum corners through the file's capacitance unit, which
# covers ground and coupling capacitance alike; resistance stays nominal.
foreach {corner scale} [list slow $env(RC_SLOW_CAP_SCALE) fast $env(RC_FAST_CAP_SCALE)] {
  set source [open $views/$env(DESIGN_NAME)_typ.spef]
  set target [open $views/$env(DESIGN_NAME)_$corner.spef w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    } elseif {[string match {\*D_NET*} $line]} {
      break
    }
    puts $target $line
  }
  if {!$scaled} {
    error "views_spef: no '*C_UNIT 1 PF' line ahead of the nets in $views/$env(DESIGN_NAME)_typ.spef"
  }
  fcopy $source $target
  close $source
  close $target
  puts "views_spef: $corner corner at $scale times the nominal capacitance"
}
