# Scan shift mode of the 150 MHz grade

# The tester shifts both grades at 40 ns on both clocks, so the grade takes the base's shift constraints.
source [file join [file dirname [info script]] shift.sdc]
