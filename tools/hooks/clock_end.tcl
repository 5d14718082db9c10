# FAILING PATHS
report_failing_paths -format tsv -max_count 100 -file [file join [stage_dir cts] failing_paths.tsv]
