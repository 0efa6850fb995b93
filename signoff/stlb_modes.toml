# Modes of the 800 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/stlb.sdc"]
vars = { STLB_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/stlb.sdc"]
vars = { STLB_MODE = "shift" }
