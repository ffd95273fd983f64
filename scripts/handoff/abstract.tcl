# LEF abstract of the final layout of adair_dpd, before the M7 reservation is opened

read_db $::env(HANDOFF_LAYOUT)/6_final.odb
write_abstract_lef $::env(HANDOFF_RAW_LEF)
