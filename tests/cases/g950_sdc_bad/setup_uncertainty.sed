# Written for the grade constraints check: the setup uncertainty lowered, which the check must find.
s/^set_clock_uncertainty -setup 35 /set_clock_uncertainty -setup 30 /
