# laypnr: before a timing view is written, at both levels
# The views are read by sign-off and compared with flat timing, which time
# the inputs of a gate that carry one signal one by one. laypnr times them as
# switching together unless told otherwise: that put 15.9 ps more on an
# OA332x1 whose A1 and B1 share a net, and the tile's functional view at SS
# read 22.6 ps less setup slack than flat timing at a ring hop.
set_joint_inputs 0
