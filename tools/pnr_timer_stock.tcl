# The router's timer as it comes, for the record of release 1.0's timing:
# a gate's inputs that carry one signal switch together
set_joint_inputs 1
