# Hand-off view steps that use laypnr's own commands

# Timing models with each input of a gate timed alone. laypnr's timer takes the
# inputs of a gate that carry one signal, or its inverse, as switching together
# unless told otherwise, and the sign-off's timer takes them one by one.
proc view_model_timing {} {
  set_joint_inputs 0
}
