# Scan flop twins

# The scan flop that replaces a plain rising-edge flop of the same size and
# threshold, or NULL. Both have only QN, and QN = !D while SE is 0. The reset
# synchronizers' flops stay off the chains, because each of their stages must
# feed the next one and nothing else.
proc scan_twin {inst} {
    set master [$inst getMaster]
    if {[string match {u_[dr]clk_reset.*} [$inst getName]]} {
        return NULL
    }
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
        return NULL
    }
    return [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
}
