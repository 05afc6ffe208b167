# Reports and the database of the global route stage
slack_summary $reports/groute_slack.txt "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $reports/groute_worst.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff >> $reports/groute_worst.txt
report_checks -path_delay max -format full_clock_expanded -scenes ss >> $reports/groute_worst.txt
puts [exec cat $reports/groute_slack.txt]

write_db $build_dir/groute.odb
