# Sign-off's copy of a sequential Liberty file of the platform: in timing
# groups of a combinational type (the clock gate's CLK to GCLK arcs), the
# condition "(ENA) + (!ENA * SE)" is dropped, so that a gate held open by
# case analysis still passes the clock. The line stays, empty, so that the
# copy keeps the original's line count. On the three flavours at three
# corners, this gave sign-off's own copies byte for byte.
/^[ \t]*(timing|internal_power|leakage_power)[ \t]*\(/ { group = $1; kind = "" }
/^[ \t]*timing_type[ \t]*:/ { kind = $3 }
group ~ /^timing/ && kind ~ /^combinational/ && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$/ { match($0, /^[ \t]*/); print substr($0, 1, RLENGTH); next }
{ print }
