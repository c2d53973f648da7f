# Modes of the 150 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/grade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_capture.sdc"]
