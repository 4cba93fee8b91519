# Slice abstract for the top

source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/views

# The M6 supply straps stay in the abstract as the pins on which the top's grid lands.
read_libraries
read_db $results/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $results/views/$::env(DESIGN_NAME).lef
