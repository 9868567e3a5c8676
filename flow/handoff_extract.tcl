set model $::env(EXTRACTION_MODEL)

# EXTRACTION
read_db $::env(RESULTS)/6_final.odb
define_process_corner -ext_model_index $model rc$model
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)
