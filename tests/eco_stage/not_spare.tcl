# Bad ECO edits: a register of the design taken as a spare

# The register is found by its RTL name, because synthesis adds a suffix of
# its own that a rebuild may change.
proc eco_apply {} {
  set wanted {u_spine.u_apb_regs.shadow_shift[0]}
  set register ""
  foreach inst [$::block getInsts] {
    if {[string first $wanted [string map {\\ {}} [$inst getName]]] == 0} {
      set register [$inst getName]
      break
    }
  }
  if {$register eq ""} {
    error "eco: no register $wanted in the design"
  }
  eco_gate $register {D spare_g0_lo} eco_check_output
}
