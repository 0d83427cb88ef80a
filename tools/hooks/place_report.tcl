# ==============================================================================
# place_report.tcl  Cause of each late path, by register
# ==============================================================================

report_failing_paths -format tsv -slack_max 20 -max_count 40 -scene slow \
  -file $::env(REPORTS_DIR)/3_place_causes.tsv
