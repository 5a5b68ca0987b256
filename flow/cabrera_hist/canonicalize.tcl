# -----------------------------------------------------------------------------
# canonicalize.tcl
# Partition black boxes without parameters
# -----------------------------------------------------------------------------

# The partition is hardened once with its own defaults. The netlist reader
# of the placement tools takes no parameters on a macro instance.
setparam -unset FIFO_DEPTH t:hist_quad
