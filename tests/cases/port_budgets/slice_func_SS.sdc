create_clock -name clk -period 714.0000 [get_ports {clk}]
set_max_delay -ignore_clock_latency     -from [get_ports {rst_n}] 714.0000
set_false_path -hold\
    -from [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data[0]}]
set_input_delay 428.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data[1]}]
set_input_delay 428.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {result}]
set_output_delay 428.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {result}]
