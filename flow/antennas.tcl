# Antenna repair after global routing

# The SRAM inputs count through the gate area of the run-time LEF. A ratio
# margin of 30% leaves room for the detours of detailed routing.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
