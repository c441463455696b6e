# Slow-corner setup and fast-corner hold summary into $timing_report
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner fast -digits 1 >> $timing_report
