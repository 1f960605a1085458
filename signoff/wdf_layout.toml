[[mode]]
name = "func"
sdc = ["constraints/wdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdf_shift.sdc"]
