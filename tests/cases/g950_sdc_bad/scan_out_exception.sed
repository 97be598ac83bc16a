# Written for the grade constraints check: one exception taken out, which the check must find.
/^set_false_path -to \[get_ports {scan_out\[\*\]}\]$/d
