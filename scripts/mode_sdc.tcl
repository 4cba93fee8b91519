# Constraints of a final layout in one mode

source [file join [file dirname [info script]] .. flow common stage.tcl]
set mode $::env(SIGNOFF_MODE)
set output $::env(MODE_SDC)
file mkdir [file dirname $output]
read_libraries
read_db $results/$::env(VIEW_STAGE).odb

# Read the parasitics ahead of the constraints, so that the port budgets
# count from the extracted tree.
read_spef $::env(MODE_SPEF)
set clock_tree_built 1
read_constraints

# write the constraints as read in this mode
write_sdc $output

# The file names each library cell by the library that was read, which holds
# one corner. Name the cells of the project's own views by any library, as the
# source constraints do, so that the file serves every corner.
set file [open $output]
set text [read $file]
close $file
set renamed [regsub -all {get_lib_cells \{([A-Za-z0-9_]+)_(SS|TT|FF)/\1\}} $text {get_lib_cells {*/\1}} text]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "sdc: wrote $output in $mode mode, $renamed library cells named for every corner"
