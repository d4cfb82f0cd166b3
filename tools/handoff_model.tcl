# laypnr times the inputs of a gate that share one net as switching together, which OpenSTA does not
# do. At an AO32x1 with A2 and A3 on one net that made the model's early path 14.5 ps shorter than
# sign-off's and its hold arc of s_axis_tdata[21] 15.3 ps pessimistic, so the model takes them one by one.
set_joint_inputs 0
