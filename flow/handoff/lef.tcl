# Abstract LEF of one level from its final layout

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
