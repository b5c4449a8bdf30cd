# Timer settings for the timing views

# Time a gate's inputs on one net one by one
# Taken as switching together, the OA222 of the core port gate, with two inputs on the reset net, gave
# st_credit an early clock-to-output 16 ps before the block's own timing in the grade's slow view.
set_joint_inputs 0
