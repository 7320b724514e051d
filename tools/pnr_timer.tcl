# The router's timer set as sign-off's times: a gate's inputs that carry one
# signal are timed one by one, not as switching together (which read up to
# 32 ps of setup and 11 ps of hold away from sign-off on register paths of
# the same parasitics; see the correlation record)
set_joint_inputs 0
