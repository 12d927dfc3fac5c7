# The layout tool times the inputs of one gate that carry the same signal as switching together,
# which makes an early path through that gate faster than OpenSTA, and the top's flat timing, read
# it. The timing models time them one by one.
set_joint_inputs 0
