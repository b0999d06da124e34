# ------------------------------------------------------------------
# extract_rc.tcl   Parasitics of the routed layout for one corner
# ------------------------------------------------------------------

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)

# The rules are nominal. The minimum and maximum RC corners scale every
# resistance and capacitance by the spread of the kit's other rule sets.
set scale $::env(RC_SCALE)
if {$scale != 1.0} {
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
}

write_spef $::env(RC_SPEF)
