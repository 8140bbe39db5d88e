# Ring and core crossing

# The ring node and the core registers exchange words through a four-phase request and acknowledge, each seen
# through a two-flop synchronizer, and a word is held from its request until the other side has taken it.
# Paths between the two clocks are bounded to one core clock period, so a word settles before its request
# leaves the synchronizer, and their hold is not checked.
source [file join [file dirname [info script]] grade.sdc]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
