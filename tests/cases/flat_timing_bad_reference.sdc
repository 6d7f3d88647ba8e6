# flat_timing_bad_reference.sdc : port references with a line the flat check
# cannot read (the delay is given in a unit of its own), which must fail it
set_output_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {rs_frame}]
set_output_delay 470ps -clock [get_clocks {clk_core}] -max -add_delay [get_ports {rs_frame}]
