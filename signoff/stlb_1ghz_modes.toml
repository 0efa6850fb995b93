# modes at the grade's core clock
[[mode]]
name = "func"
sdc = ["constraints/stlb.sdc"]
vars = { STLB_MODE = "func", STLB_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/stlb.sdc"]
vars = { STLB_MODE = "shift", STLB_CLK_PERIOD = "1000" }
