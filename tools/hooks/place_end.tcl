# ROUTABILITY
# A trial route of a copy tells early whether the channels and the notch
# corner will route; the placement itself is left as it is.
check_routability -report_file [file join [stage_dir place] routability.rpt]

# FAILING PATHS
report_failing_paths -format tsv -max_count 100 -file [file join [stage_dir place] failing_paths.tsv]
