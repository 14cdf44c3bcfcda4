# Supply connection of new cells

# Connect the supplies of the buffers that repair has added
global_connect
