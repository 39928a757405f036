# Cells barred from repair

# Bar them before the floorplan's timing repair, which sets no list of its own.
set_dont_use $::env(DONT_USE_CELLS)
