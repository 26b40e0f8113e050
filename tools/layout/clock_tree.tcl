# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and aims its leaves at the slew of -max_slew.
lappend clock_tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew
