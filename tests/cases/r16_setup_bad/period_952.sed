# The grade's period less 100 ps, which the final layout must miss
s/^set core_period 1052$/set core_period 952/
