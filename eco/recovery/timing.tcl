# The recovery ECO's own timing: one mode at one corner, in OpenSTA, on the
# extraction of eco/recovery/extract.tcl, with the constraints read after
# the parasitics, so that the port budgets' reference register is chosen on
# the extracted clock tree, as in sign-off's session.
#
# Inputs (environment):
#   REC_LIBS      Liberty files of the corner (cells, the tile's view, SRAM)
#   REC_LEFS      technology, cell and macro LEFs
#   REC_DEF       the layout
#   REC_SPEF      its extraction
#   REC_SDC       the mode's constraints
#   REC_REMOVED   optional: hold cells taken as removed (zero delay), a name
#                 a line
#   REC_CELLS     optional: cells to report, a name a line
#   REC_RING_LEAD_PS optional: the ring inputs' minimum delay this much
#                 lower for the ECO's own judgement (the functional mode)
#   REC_PATH_PS   optional: see TAG.paths
#   REC_OUT       folder for the reports
#   REC_TAG       name of this session's reports (MODE_CORNER)
#
# Reports:
#   TAG.cells     for each cell of REC_CELLS: name, the least hold slack of
#                 the paths through its input, its delay at the early arrival
#                 (rise, fall), the least setup slack through it, and its
#                 span (from the pin driving its input to its loads), in ps
#   TAG.ends      hold slack of every timed endpoint, a line each, as
#                 sign-off reads it (before the lead and any removal)
#   TAG.ends_setup setup slack of every timed endpoint, likewise
#   TAG.judged    hold slack of every endpoint as the ECO judges it (with
#                 the lead and the removals)
#   TAG.paths     with REC_PATH_PS: the hold paths of the endpoints below
#                 that slack as judged, clocks expanded, with their nets
#   TAG.worst     the least setup and hold slack, as sign-off reads them

proc rec_lines {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  return $lines
}

foreach lib $::env(REC_LIBS) { read_liberty $lib }
foreach lef $::env(REC_LEFS) { read_lef $lef }
read_def $::env(REC_DEF)
read_spef $::env(REC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REC_SDC)

set out $::env(REC_OUT)
set tag $::env(REC_TAG)

# Sign-off's reading, before anything of the ECO's own
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/$tag.ends
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/$tag.ends_setup
set signoff_setup [worst_slack -max]
set signoff_hold [worst_slack -min]

# The ECO judges hold with the flow's lead on the ring inputs: their
# minimum delay REC_RING_LEAD_PS lower than the SDC's, as in the flow's
# repairs (flow/dfe_top/modes.tcl), since flat timing refers them to the
# mean arrival of every rclk register of the hierarchy, the tiles' too, and
# reads them up to about 40 ps tighter than the top's own timing does.
if {[info exists ::env(REC_RING_LEAD_PS)] && $::env(REC_RING_LEAD_PS) ne ""} {
  set_input_delay {*}[at_mean_arrival rclk] -min -$::env(REC_RING_LEAD_PS) \
    [get_ports {ring_in_data[*] ring_in_valid}]
}

# A removed hold cell stands as a cell of no delay; its wires and the slew
# that it drives stay as extracted
set removed {}
if {[info exists ::env(REC_REMOVED)] && $::env(REC_REMOVED) ne ""} {
  set removed [rec_lines $::env(REC_REMOVED)]
}
foreach name $removed {
  set from [get_pins $name/A]
  set to [get_pins $name/Y]
  if {[llength $from] != 1 || [llength $to] != 1} {
    puts "RECOVERY ERROR: no hold cell $name"
    exit 1
  }
  ::sta::set_assigned_delay -cell -from $from -to $to 0
}
puts "recovery: [llength $removed] hold cells taken as removed"

proc rec_ps {value} {
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} { return INF }
  return [format %.3f $value]
}

if {[info exists ::env(REC_CELLS)] && $::env(REC_CELLS) ne ""} {
  set report [open $out/$tag.cells w]
  foreach name [rec_lines $::env(REC_CELLS)] {
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    if {[llength $a] != 1 || [llength $y] != 1} {
      puts "RECOVERY ERROR: no cell $name with pins A and Y"
      exit 1
    }
    set hold [get_property $a slack_min]
    set setup [get_property $a slack_max]
    set delays {}
    foreach edge {rise fall} {
      set at_a [get_property $a arrival_min_$edge]
      set at_y [get_property $y arrival_min_$edge]
      # An edge that no path brings reads as INF, and gives no delay
      if {[catch {format %.3f [expr {$at_y - $at_a}]} delay] || ![string is double -strict $delay]
          || [string match -nocase *inf* $delay] || [string match -nocase *nan* $delay]} {
        set delay NA
      }
      lappend delays $delay
    }
    # What the path loses with the cell: from the pin that drives its input
    # to the last of the pins that its output drives, wires included, at
    # the early arrival. A port that drives the cell counts from the cell's
    # input.
    set from_pin $a
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $a] -filter "direction==output"] {
      set from_pin $pin
    }
    set span NA
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $y] -filter "direction==input"] {
      foreach edge {rise fall} {
        set at_from [get_property $from_pin arrival_min_$edge]
        set at_load [get_property $load arrival_min_$edge]
        if {[catch {expr {$at_load - $at_from}} value] || [string match -nocase *inf* $value]
            || [string match -nocase *nan* $value]} { continue }
        if {$span eq "NA" || $value > $span} { set span $value }
      }
    }
    if {$span ne "NA"} { set span [format %.3f $span] }
    puts $report "$name [rec_ps $hold] [lindex $delays 0] [lindex $delays 1] [rec_ps $setup] $span"
  }
  close $report
}

report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/$tag.judged
# The whole paths, clocks expanded, of the endpoints whose hold slack lies
# below REC_PATH_PS, for the nets that they run on (eco/recovery/restore.py)
if {[info exists ::env(REC_PATH_PS)] && $::env(REC_PATH_PS) ne ""} {
  report_checks -path_delay min -slack_max $::env(REC_PATH_PS) -group_path_count 100000 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {net} -digits 3 > $out/$tag.paths
}
set worst [open $out/$tag.worst w]
puts $worst "setup [rec_ps $signoff_setup]"
puts $worst "hold [rec_ps $signoff_hold]"
close $worst
puts "recovery: $tag setup [rec_ps $signoff_setup] hold [rec_ps $signoff_hold] as sign-off reads it, hold [rec_ps [worst_slack -min]] as judged"
