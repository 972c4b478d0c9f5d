# Registers that synthesis must not merge

# Each return stage keeps its own one-cycle copy of the core reset beside its flops. The three copies are equal,
# and left alone yosys merges them into one register, which then drives all three stages from the west column.
setattr -set keep 1 {hwq_return_stage*/c:$driver$local_rst_n}
