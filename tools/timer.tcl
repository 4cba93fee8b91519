# Layout tool timer settings for timing analysis

# Time each input of a gate on its own, as sign-off's timer does. Timed as
# switching together, inputs that carry one signal read up to 30 ps slower on
# the twiddle multipliers at SS and 17 ps faster on hold at FF than sign-off.
set_joint_inputs 0
