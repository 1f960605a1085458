[[mode]]
name = "func"
sdc = ["constraints/wdf_165_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdf_165_shift.sdc"]
