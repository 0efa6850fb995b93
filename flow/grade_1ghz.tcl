# 1 GHz grade settings

# Starting utilization
# The grade keeps the outline of the 800 MHz tile, and its 1.0 ns netlist has
# about 2% more cell area than the 800 MHz one, so it starts at 53.4% on that
# core instead of 52% (doc/plan.rst, 1 GHz grade).
set ::plan(target_utilization) 0.534

# Repair targets
# Placement repair reaches 78 to 91 ps on the draws of the grade, short of a
# 100 ps aim, so it aims at 75 ps, which every draw reaches. The later stages aim
# at 60 ps, and after extraction each layout is repaired up to that figure, since
# detailed routing took 4 to 17 ps from the draws (runs/r43-grade-draws.rst).
set ::placement_target 75
set ::setup_target 60
set ::extracted_repair_floor 60

# Keep the 800 MHz tile's placement recovery and budget pick out
# The grade's stage margins hold with placement repair to 75 ps and the port
# budgets picked at load (runs/r46, runs/r60), so its layout stays as it is.
set ::recover_to_target 0
set ::port_budgets_on_wires 0

# Halve the M8 strap pitch
# The 800 MHz grid at 1 GHz power drops 14.0 mV on VSS in the north band, above
# the last M8 strap pair, against 14 mV allowed. Straps every 10.8 um put a pair
# along the north edge and halve the spread between pairs.
set m8_pitch 10.8
set m8_offset 1.6
