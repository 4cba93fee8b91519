# Layout tool repair options

# Pad only the ends that miss the hold margin. The repair otherwise keeps slack
# in hand at ends that already meet it: on the global routes of the top it added
# 2,656 hold cells where one end missed by 0.5 ps.
set hold_repair_options {-hold_missed_only}
