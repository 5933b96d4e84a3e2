# Picture of the placed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(TOP_BUILD)/placed.def

# Cells and macros only, without layers, nets or taps
save_image -resolution 0.25 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(TOP_BUILD)/placed.png
