# Scan capture mode of the 150 MHz grade

# The tester captures both grades at 40 ns on both clocks, so the grade takes the base's capture constraints.
source [file join [file dirname [info script]] capture.sdc]
