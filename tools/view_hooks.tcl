# The layout tool times the inputs of a gate that carry one signal as switching together, which makes early
# delays through AND-OR gates shorter than the tables give. Chip integration times the views by the tables,
# so the hand-off sessions time each input alone.
set_joint_inputs 0
