# antenna repair
# Diodes are sized for a ratio 10% below the rule, so that the detailed
# router's longer wires seldom need another round.
repair_antennas -ratio_margin 10 -iterations 5
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
