# Bad ECO edits: a gate of the design taken as a spare

set eco_endpoint_nets {_24852_}

proc eco_apply {} {
  eco_gate _30347_ {A _11414_} eco_check_output
}
