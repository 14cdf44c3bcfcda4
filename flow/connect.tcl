# Supply connection of new cells

# Connect the supplies of the buffers that repair has added
global_connect

# Check that the pass-through stages kept their sites
source $::env(ICB_ROOT)/flow/pass_kept.tcl
