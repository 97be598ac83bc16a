# ==================================================================
# clock_period_plus_3pct.sed : hand-off SDC with a slower core clock
# ==================================================================

# The core period grows by 3 % (1,176 ps to 1,211.28 ps), which moves
# the worst setup slack at SS by about 35 ps away from the layout's.

s/^\(create_clock -name clk -period \)1176\.0000 /\11211.2800 /
