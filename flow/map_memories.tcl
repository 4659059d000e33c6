# ------------------------------------------------------------------------------
# map_memories.tcl
# Early mapping of inferred memories to flip-flops
# ------------------------------------------------------------------------------

# The front end turns every unpacked array and case table into a memory. They
# are mapped to flip-flops and logic here, since the memory passes of synthesis
# would widen the CORDIC arrays into words of other names and move the carrier
# index register behind the cosine table.
memory_collect
memory_map
