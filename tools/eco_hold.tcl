# hold repair of the ECO pads only the ends that miss the margin
# By default the repair also keeps slack in hand at ends that meet the margin. On the
# released layout that padded released paths along the whole strip: 1,768 hold buffers for
# 64 ends that missed, which took the cells added and the nets rerouted to the ECO's limits.
set eco_hold_options {-hold_missed_only}
