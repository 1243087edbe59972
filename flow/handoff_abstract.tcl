# LEF abstract of the routed block

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
write_abstract_lef $::env(HANDOFF_LEF)
