# At a hold margin of zero or more, laypnr's hold repair also pads the ends
# that meet the margin narrowly, which took about 3,400 buffers at global
# route. With -hold_missed_only it repairs only the ends under the margin.
lappend hold_repair_options -hold_missed_only
