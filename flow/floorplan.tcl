# Floorplan hook

# Swap in scan flops ahead of the power grid
source $::env(ICB_ROOT)/flow/scan_swap.tcl

# Place the macros, their keep-outs and the capture fences
source $::env(ICB_ROOT)/flow/macros.tcl
