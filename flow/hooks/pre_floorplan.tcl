# CLOCK CELLS
# The controllers' selects and the branch gates are chosen cells, which repair must neither resize nor swap.
# The reset synchronizers stay free: a dont_touch load stops the resizer from buffering the reset net.
foreach cells [list \
  [get_cells -hierarchical -filter "ref_name =~ ICGx*" *u_icg] \
  [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_ao22]] {
  if {![llength $cells]} {
    error "a clock gate or clock select is missing"
  }
  set_dont_touch $cells
}
