# Layout tool options of the top clock tree

# Spend no skew on purpose, because the registers at the ports must stay within
# 30 ps of their mean arrival. A bound by -max_skew instead made the tree
# builder pad every branch, from about 380 ps of latency to 630 ps.
lappend tree_options -useful_skew 0 -may_skew 0
