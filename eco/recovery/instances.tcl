# The instances of a layout database, a name and master a line: the cells
# that the repair after detailed routing added are those of the routed
# database that the globally routed one lacks.
#
# Inputs (environment): REC_ODB, REC_OUT

read_db $::env(REC_ODB)
set handle [open $::env(REC_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
