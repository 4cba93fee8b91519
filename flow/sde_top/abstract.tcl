# Top abstract for chip integration

source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/views
read_libraries
read_db $results/$::env(VIEW_STAGE).odb

# The chip feeds the top from its bumps on the M9 straps, so the supply pins
# keep their M9 shapes alone. The grid below M9 stays in the obstruction.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "abstract: no supply pin $name"
  }
  set kept 0
  set removed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_top_layer} {
        incr kept
      } else {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
  if {$kept == 0} {
    error "abstract: $name has no shape on $supply_top_layer"
  }
  puts "abstract: $name keeps $kept shapes on $supply_top_layer, $removed below it left out"
}

# The database is not saved, so the layout keeps its supply pins.
write_abstract_lef -bloat_occupied_layers $results/views/$::env(DESIGN_NAME).lef
puts "abstract: wrote $results/views/$::env(DESIGN_NAME).lef from $::env(VIEW_STAGE)"
