# REVISION TIES
# Dead-logic removal and tie repair run before the floorplan. They would delete the open tie of each
# revision bit and move the other to its load, so both cells and their nets are kept as synthesized.
set revision_cells [get_cells u_csr.u_revision.*]
if {[llength $revision_cells] != 32} { error "expected 32 revision tie cells, found [llength $revision_cells]" }
set_dont_touch $revision_cells
set_dont_touch [get_nets u_csr.u_revision.*]
