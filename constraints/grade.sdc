# Core clock period of the speed grade

# The period, in ps, comes from CLK_PERIOD_PS: the build takes it from the grade's design file, and sign-off
# from the variables of each mode in the grade's configuration. 1176 ps is the 850 MHz grade, 1000 ps the 1 GHz
# grade. Without it the constraints stop, so that no clock is timed at a period of another grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set, so the core clock period of the speed grade is unknown"
}
set clk_period $::env(CLK_PERIOD_PS)
if {$clk_period != 1176 && $clk_period != 1000} {
  error "CLK_PERIOD_PS is $clk_period ps, which is no speed grade's core clock period"
}
