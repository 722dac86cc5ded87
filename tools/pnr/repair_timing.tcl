# Failing paths after setup repair

# List the worst late path of each register that misses, with the share of logic and wire
report_failing_paths -format tsv -max_count 200 -file $::build_dir/reports/failing_paths.tsv
