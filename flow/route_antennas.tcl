# diodes for nets near the limit too, since the detailed route lengthens them
repair_antennas -iterations 5 -ratio_margin 30
utl::info FLW 951 "placement violations after antenna repair: [check_placement -verbose]"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
