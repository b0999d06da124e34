# ------------------------------------------------------------------
# extract_rc.tcl   Parasitics of the routed layout for one corner
# ------------------------------------------------------------------

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF).raw

# ------------------------------------------------------------------
# Corner scale
# ------------------------------------------------------------------

# The rules are nominal. The minimum and maximum RC corners scale every
# resistance and capacitance by the spread of the kit's other rule sets.
# The scale goes into the SPEF's units, so that the values stay as
# extracted and any timer that reads the file applies it.
set scale  $::env(RC_SCALE)
set raw    [open $::env(RC_SPEF).raw]
set spef   [open $::env(RC_SPEF) w]
set scaled {}
while {[gets $raw line] >= 0} {
  if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)$} $line -> kind value unit]} {
    set line "*${kind}_UNIT [expr {$value * $scale}] $unit"
    lappend scaled $kind
  }
  puts $spef $line
  if {[string match "\\*NAME_MAP*" $line] || [string match "\\*D_NET*" $line]} {
    break
  }
}
fcopy $raw $spef
close $raw
close $spef
file delete $::env(RC_SPEF).raw

if {[lsort $scaled] ne {C R}} {
  error "the SPEF header lacks its capacitance or resistance unit"
}
