# Spoilt constraints for the log check: a port name that the slice does not have
create_clock -name clk -period 1063.8 [get_ports clk]
set_input_delay -clock clk -max 600 [get_ports hsnp_vaild]
