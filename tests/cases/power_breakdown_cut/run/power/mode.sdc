# Written for the power breakdown bad case (make power-breakdown-bad): a made-up block of nine instances.
create_clock -name clk -period 1.0 [get_ports {clk}]
