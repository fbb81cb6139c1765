# ==============================================================================
# mutant_step.ys : next-state miter to AIGER, all flops starting at zero
# ==============================================================================

read_json step.json
hierarchy -top step

# A flop without an initial value would be free to take any constant
setundef -init -zero
opt_clean -purge

techmap
opt -fast
dffunmap
opt_clean -purge
setundef -undriven -zero
aigmap
opt_clean -purge
write_aiger -zinit step.aig
