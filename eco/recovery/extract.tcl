# Extraction of a routed layout for the recovery ECO's own timing: the
# platform's extraction rules, with the via resistances of the platform's
# RC settings on the cut layers, one model for every corner. On the released
# top it gave sign-off's parasitics byte for byte (date line aside).
#
# Inputs (environment): REC_LEFS, REC_DEF, REC_RULES, REC_SET_RC, REC_SPEF
# (output)

foreach lef $::env(REC_LEFS) { read_lef $lef }
read_def $::env(REC_DEF)
# Ohms of one cut, from the platform's RC settings (REC_SET_RC), which give
# them in kilohms; the technology LEF gives the cuts none
set handle [open $::env(REC_SET_RC)]
set cuts 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  puts "RECOVERY ERROR: no via resistance in $::env(REC_SET_RC)"
  exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REC_RULES)
write_spef $::env(REC_SPEF)
