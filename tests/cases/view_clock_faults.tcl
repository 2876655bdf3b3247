# The shift SDC as release 1.1 delivered it: scan_en held at the port, which takes the rising
# edge away behind every register clock gate.
set_case_analysis 1 [get_ports scan_en]
puts "fault: scan_en held at 1 at the port"
