# Layout tool reports of the placed top

report_failing_paths -max_count 200 -file $reports/3_place_failing.json
puts "reports: failing paths by register in $reports/3_place_failing.json"
