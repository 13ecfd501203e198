# ==========================================================================
# slot_open_abstract.tcl: the routed slot's shapes, barely grown
# ==========================================================================
# The flow's abstract closes every layer in use over the whole slot. Above
# Metal4 the slot holds only its supply straps and via stacks, and this
# abstract keeps their own outlines, so that the top can route between
# them; scripts/merge_abstract.py takes those layers from here. It is kept
# out of the results folder, where the GDS merge reads every LEF.

read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_factor 1 $::env(OBJECTS_DIR)/slot_open.lef
