# Scan flop twins

# The scan flop that replaces a plain rising-edge flop of the same size and
# threshold, or NULL. Both have only QN, and QN = !D while SE is 0.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
        return NULL
    }
    return [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
}
