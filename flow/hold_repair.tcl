# HOLD CELLS
# The platform bars its delay cells from every step. Hold repair alone may use the one with the most
# delay per area, and the plain buffers that it would otherwise string up are barred while it runs.
set ::hold_cells [get_lib_cells $::env(PIMSEQ_HOLD_CELLS)]
if {[llength $::hold_cells] == 0} { error "no hold cells match '$::env(PIMSEQ_HOLD_CELLS)'" }
set ::hold_barred [get_lib_cells {BUFx2_ASAP7_* BUFx3_ASAP7_* BUFx4_ASAP7_*}]

proc repair_hold {} {
  unset_dont_use $::hold_cells
  set_dont_use $::hold_barred
  repair_timing_helper -hold
  unset_dont_use $::hold_barred
  set_dont_use $::hold_cells
}
