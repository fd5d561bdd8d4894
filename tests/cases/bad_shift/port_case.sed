# Shift constraints with scan_en held at the port, which stops the clock at every clock gate
s/^set_case_analysis 1 \[get_pins -of_objects .*"name == SE"\]$/set_case_analysis 1 [get_ports scan_en]/
