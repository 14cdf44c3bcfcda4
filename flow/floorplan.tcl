# Floorplan hook

# Swap in scan flops ahead of the power grid
source $::env(ICB_ROOT)/flow/scan_swap.tcl

# Place the macros, their keep-outs and the capture fences
source $::env(ICB_ROOT)/flow/macros.tcl

# Place the pass-through stages and their pins by the west and east edges
source $::env(ICB_ROOT)/flow/pass_stages.tcl
