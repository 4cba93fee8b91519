# Layout tool options of the slice clock tree

# Bound the skew, so that the tree spends none on purpose and the registers at the
# ports stay within 5% of the period of their mean arrival. With the bound the
# tree came out as fast as without it (255 to 271 ps at placement).
lappend tree_options -max_skew 30
