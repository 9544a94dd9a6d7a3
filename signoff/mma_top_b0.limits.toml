# Tournus-MMA top, revision B0: the outline of the unit

kind = "block"
kit  = "asap7"

# B0's frozen outline, 362.394 um x 383.130 um
[[goal]]
figure = "die_area_um2"
max    = 138844.02
