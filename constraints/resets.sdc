# Asynchronous resets

# rst_n and ring_rst_n are asynchronous and enter through synchronizers, so their hold is not checked. Each
# path to its synchronizer is bounded to one core clock period, so the synchronizer sees a change of the pin
# within one cycle.
source [file join [file dirname [info script]] grade.sdc]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
