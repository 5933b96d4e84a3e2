# A copy of the top's netlist, and of its SPEF where one is given, in which
# u_lane3 takes dclk through a chain of buffers
#
#   tclsh flat_skew_lane3.tcl NETLIST SPEF|none BUFFERS NETLIST_OUT SPEF_OUT

lassign $argv netlist spef buffers netlist_out spef_out
if {[llength $argv] != 5 || ![string is integer -strict $buffers] || $buffers < 1} {
    puts stderr "usage: tclsh flat_skew_lane3.tcl NETLIST SPEF|none BUFFERS NETLIST_OUT SPEF_OUT"
    exit 2
}

proc refuse {reason} {
    puts stderr "flat_skew_lane3: $reason"
    exit 1
}

proc slurp {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc spit {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# Netlist
set text [slurp $netlist]
if {![regexp -indices {\mdfe_lane\s+u_lane3\s*\(} $text instance]} { refuse "$netlist has no u_lane3" }
set close [string first ");" $text [lindex $instance 1]]
if {![regexp -indices -start [lindex $instance 1] {\.dclk\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)} $text pin net]
    || [lindex $pin 0] > $close} {
    refuse "u_lane3 has no dclk connection in $netlist"
}
set clock_net [string trim [string range $text {*}$net]]

set chain "\n // u_lane3's dclk, made late\n"
for {set stage 1} {$stage <= $buffers} {incr stage} {
    append chain " wire flat_skew_net$stage;\n"
}
# An escaped name ends at white space
set from [expr {[string index $clock_net 0] eq "\\" ? "$clock_net " : $clock_net}]
for {set stage 1} {$stage <= $buffers} {incr stage} {
    append chain " BUFx2_ASAP7_75t_R flat_skew_buffer$stage (.A($from), .Y(flat_skew_net$stage));\n"
    set from flat_skew_net$stage
}
set end [string last "endmodule" $text]
if {$end < [lindex $pin 1]} { refuse "no endmodule after u_lane3 in $netlist" }
set text [string range $text 0 [expr {$end - 1}]]$chain[string range $text $end end]
set text [string replace $text {*}$pin ".dclk($from)"]
spit $netlist_out $text

if {$spef eq "none"} {
    puts "flat_skew_lane3: u_lane3/dclk behind $buffers buffers from $clock_net, without SPEF"
    exit 0
}

# SPEF
# The clock net's connection to u_lane3/dclk moves to the first buffer, and
# each new net gets a short wire.

# An escaped Verilog name drops its backslash and escapes its brackets
set spef_net $clock_net
if {[string index $clock_net 0] eq "\\"} {
    set spef_net [string map {\[ \\\[ \] \\\]} [string range $clock_net 1 end]]
}

# A name can stand for a net and for an instance, such as a buffer named
# after its output net; only the net has a D_NET.
set lines [split [slurp $spef] \n]
set lane u_lane3
set net_keys [list $spef_net]
foreach line $lines {
    if {[string match {\*D_NET *} $line]} break
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
        if {$name eq "u_lane3"} { set lane $key }
        if {$name eq $spef_net} { lappend net_keys $key }
    }
}

set moved 0
set inside 0
set out {}
foreach line $lines {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> key]} { set inside [expr {$key in $net_keys}] }
    if {$inside} {
        set changed [regsub -all "(^|\\s)[string map {* \\*} $lane]:dclk(\\s|$)" $line "\\1flat_skew_buffer1:A\\2" line]
        if {$changed && [string match {\*I *} $line]} { regsub {\*D \S+} $line {*D BUFx2_ASAP7_75t_R} line }
        incr moved $changed
        if {[string match {\*END*} $line]} { set inside 0 }
    }
    lappend out $line
}
if {!$moved} { refuse "$spef has no connection of $spef_net to u_lane3:dclk" }

for {set stage 1} {$stage <= $buffers} {incr stage} {
    set load [expr {$stage < $buffers ? "flat_skew_buffer[expr {$stage + 1}]:A" : "$lane:dclk"}]
    lappend out "*D_NET flat_skew_net$stage 0.0005" "" "*CONN" "*I flat_skew_buffer$stage:Y O" "*I $load I" "" \
        "*CAP" "1 $load 0.0005" "" "*RES" "1 flat_skew_buffer$stage:Y $load 1" "*END" ""
}
spit $spef_out [join $out \n]
puts "flat_skew_lane3: u_lane3/dclk behind $buffers buffers from $clock_net, $moved SPEF lines moved"
