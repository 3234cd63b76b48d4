# Timer settings of the views step

# Time tied inputs one at a time
# laypnr times the inputs of a gate that share one net as switching together (set_joint_inputs 1, its default),
# and OpenSTA, which reads the models at the SoC and times the flat netlist in make views-read, times them one
# by one. The models are written as OpenSTA will time the block, so the joint delay is left out here.
set_joint_inputs 0
