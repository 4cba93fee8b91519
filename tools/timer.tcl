# Layout tool timer settings

# Time each input of a gate on its own, as sign-off's timer does. Timed as
# switching together, inputs that carry one signal read up to 30 ps slower on
# the twiddle multipliers at SS and 17 ps faster on hold at FF than sign-off.
set_joint_inputs 0

# Pad only the ends that miss the hold margin. The repair otherwise keeps slack
# in hand at ends that already meet it: on the global routes of the top it added
# 2,656 hold cells where one end missed by 0.5 ps.
set hold_repair_options {-hold_missed_only}
