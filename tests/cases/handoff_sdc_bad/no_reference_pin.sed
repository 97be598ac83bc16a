# ==================================================================
# no_reference_pin.sed : hand-off SDC with port delays on ideal edges
# ==================================================================

# Every port delay loses its reference pin and counts from the ideal
# clock edge, as the constraints do before the clock tree is built.

s/ -reference_pin \[get_pins {[^}]*}\]//
