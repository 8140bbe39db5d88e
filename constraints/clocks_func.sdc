# Functional clocks

# Core clock, 850 MHz or 1 GHz as the speed grade sets
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk -period $clk_period [get_ports clk]

# Register ring clock, asynchronous to the core
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
