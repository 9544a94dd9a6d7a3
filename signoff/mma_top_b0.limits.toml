# Tournus-MMA top, revision B0: the outline of the unit

kind = "block"
kit  = "asap7"

# Release 1.2's outline until B0's is frozen
[[goal]]
figure = "die_area_um2"
max    = 140213.87
