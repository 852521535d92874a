# Cells added since the grid was built (port, repair and scan buffers) get their supplies
global_connect
