# Sign-off and the top time with OpenSTA, which takes each input of a gate on its own arc. The router's
# timer by default times inputs that carry one net as switching together, which moved some arcs by up to
# 18 ps (an AO32x1 A2 arc 52.3 ps against 34.4 ps), so every stage and the models time as sign-off does.
set_joint_inputs 0
