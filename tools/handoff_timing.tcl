# Hand-off timing session, with the timer set as sign-off's

# Sign-off's timer takes the inputs of a gate one at a time. By default
# laypnr times inputs that carry one signal as switching together, which
# made early delays through AND-OR gates up to 35 ps shorter and the models'
# hold arcs tighter than flat timing.
set_joint_inputs 0

source $::env(HANDOFF_SCRIPT)
