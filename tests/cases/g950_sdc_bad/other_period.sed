# Written for the grade constraints check: a period other than the grade's, which the check must find.
s/^set core_period 1052$/set core_period 1000/
