# Tools behind the project's own checks in checks/checks.mk.

# Four-state simulation: poppy compiles and runs at once, starts every variable unknown and exits 1 on $error.
CHECKS_SIM_FOUR_STATE = poppy sim --threads 1 --seed 1 -nospecify

# Scan shift of the final netlist: the same four-state run, from X, without the cells' timing.
CHECKS_SIM_SHIFT = poppy sim --threads 1 --seed 1 -nospecify

# OpenROAD scripts on the flow's databases, which only laypnr reads.
CHECKS_LAYOUT_RUN = laypnr -no_splash -threads 4 -exit
