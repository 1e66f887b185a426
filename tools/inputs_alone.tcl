# laypnr times the inputs of a gate that one net drives as switching together, a stacked edge that
# is slower than either input alone; the sign-off's timer takes each input's arc alone. Sourced
# after the extraction is read, this has laypnr time them alone too, so that a path's remaining
# gap between the two timers can be read apart from that share.
set_joint_inputs 0
