# Timer settings for the hand-off models

# Time the inputs of a gate one by one
# laypnr times inputs that carry one signal as switching together, and
# sign-off's timer takes each arc alone. With the default, the models read
# up to 0.12 ns slower than the signed-off run at ports that reach such gates
# (cell_data into the loader's a222oi_1 cells at ss_100C_1v60).
set_joint_inputs 0
