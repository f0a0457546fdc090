# FAILING PATHS
report_failing_paths -format tsv -slack_max 20 -max_count 200 \
  -file [file join $::build_dir eco failing_paths.tsv]
