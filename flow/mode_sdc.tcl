source [file dirname [info script]]/kit.tcl

# the mode's constraints as the timer resolves them on the routed design, with the port budgets
# against this layout's registers
read_db $build/vt/$top.odb
read_spef -corner slow $build/eco/$top.spef
read_spef -corner fast $build/eco/$top.spef
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $build/sdc_$::env(VIEW_MODE)/$top.sdc
