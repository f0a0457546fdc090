# FAILING PATHS
# The router's own report says by register whether logic, wire or skew is at fault.
report_failing_paths -format tsv -slack_max 20 -max_count 200 \
  -file [file join $::build_dir place failing_paths.tsv]
