# ------------------------------------------------------------------
# acs_loops.sdc : 300 ps clock for the loop test netlist
# ------------------------------------------------------------------

create_clock -name clk -period 300 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
