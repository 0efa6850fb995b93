include = ["signoff/stlb.toml"]

# release 1.2 workload with PROMOTE_EN cleared after reset
# The run takes the plusargs of the release's workload run, so layout, netlist,
# corner and period stay those of signoff/stlb.toml.
[power]
workload = "test=workload,seed=1 +promote_en=0"
