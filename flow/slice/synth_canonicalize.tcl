# Slice memories before synthesis

# Map inferred memories to flip-flops while each word still has its own write port.
# Synthesis would otherwise widen the twelve 4-bit statistics steps into 16-bit words,
# and their flip-flops would lose the RTL's register names.
memory_collect
memory_map
