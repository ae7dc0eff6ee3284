# Setup margin that the tiles cannot meet

# An uncertainty of 100 ps takes 60 ps more than the func constraints, and the
# worst tile path at the slow corner has about 43 ps of slack.
set_clock_uncertainty -setup 100 [get_clocks clk]
