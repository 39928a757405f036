# Supply connections

# Join new buffers to the supplies, because the stock flow does this only in its final report.
global_connect
