# ECO edit: none
#
# A control for flow/eco.tcl: no cell is added, moved or resized and no wire is destroyed, so its detailed route
# shows what the round itself does to a routed database.
puts "ECO: empty edit"
