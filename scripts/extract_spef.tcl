# Parasitics of a routed database (EXTRACT_DB) for the flat checks, when its flow wrote none

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
