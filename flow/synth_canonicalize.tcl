# Register arrays and undefined values

# Map inferred memories to word flip-flops before synth can merge their words into wide ports, so that every
# flip-flop keeps its RTL name. Note that the flow's memory size check then finds no memories to judge.
memory_collect
memory_map

# Tie every undefined bit to 0 before optimisation can choose a value for it. A table read out of range gives X,
# and where synth resolves it, register bits without reset become constants or copies of other registers that the
# logic check against the RTL can't pair.
setundef -zero
