# laypnr times the inputs of a gate that carry one signal as switching together, and the sign-off timer times them
# one by one, which gave a hold figure 27 ps apart at one port. The models follow the sign-off timer.
set_joint_inputs 0
