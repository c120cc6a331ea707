# Cells added after the grid (lockup latches, ties, port and repair buffers)
# get their supply pins from the connection rules kept with the grid.
global_connect
