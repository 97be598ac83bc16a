# ==================================================================
# clock_period_plus_3pct.sed : hand-off SDC with a slower core clock
# ==================================================================

# The core period grows by 3 % (1,176 ps to 1,211.28 ps, or at the
# 950 MHz grade 1,052 ps to 1,083.56 ps), which moves the worst setup
# slack at SS by over 30 ps away from the layout's.

s/^\(create_clock -name clk -period \)1176\.0000 /\11211.2800 /
s/^\(create_clock -name clk -period \)1052\.0000 /\11083.5600 /
