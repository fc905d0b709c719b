# wire estimates from the extraction rules
# Without rules the global-route estimate gave 14% more wire capacitance than extraction of the same nets, and
# setup slack 29 ps worse on average. With them the estimate is within a few percent of extraction.
set_extraction_rules_file $platform/rcx_patterns.rules
