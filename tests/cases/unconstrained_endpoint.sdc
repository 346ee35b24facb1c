set_units -time ps -capacitance fF
create_clock -name clk -period 1250 [get_ports clk]
create_generated_clock -name ctl_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_divider/u_gate/u_cell/GCLK]
set_input_delay -clock clk 500 [get_ports {pred_* fill_* ren_* inv_* rst_n ctl_clk_en scan_en scan_in*} -filter "direction == input"]
set_input_delay -clock ctl_clk 1250 [get_ports axi_* -filter "direction == input"]
set_output_delay -clock clk 500 [get_ports {pred_* fill_* scan_out*} -filter "direction == output"]
set_output_delay -clock ctl_clk 1250 [get_ports axi_* -filter "direction == output"]
