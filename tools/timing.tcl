# Timer settings for every layout session, sourced by flow/common/setup.tcl once the views are read

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does. laypnr's
# default times them as switching together, which read the top's RwD crossbar paths up to 10.6 ps
# slower than sign-off (record "Timing correlation: inputs that switch together").
set_joint_inputs 0
