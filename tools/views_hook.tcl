# The top times the hand-off models with OpenSTA, which takes each input of a gate on its own arc. The
# router's timer by default times inputs that carry one net as switching together, which moved some hold
# and setup arcs of the models by up to 18 ps from flat timing (an AO32x1 A1 arc 33.1 ps against 49.0 ps).
set_joint_inputs 0
