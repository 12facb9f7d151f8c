# Tools of the project's own checks (scripts/checks.mk) and how they are called.

CHECK_THREADS := 3

# SIMULATION
# $(call check_sim,FILE_LIST,TOP): four-state simulation with the kit's cell
# models, without timing checks
# The models' path delays are all zero, so keeping them (+notimingchecks
# rather than -nospecify) changes no result. Without them poppy 2026-12-14
# ran the top's scan shift about 160 times slower once all four phases
# carried random data through the tiles' lockup latches: 1,579 s against
# 9.7 s on the placed top, with the same result on every chain.
check_sim = $(SIM) sim -f $(1) --top $(2) +notimingchecks --threads $(CHECK_THREADS)

# LAYOUT DATABASES
# Netlists written from DEF, and timing of a database after the clock tree
CHECK_PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# The router names the buffers of its hold repair hold1, hold2 and so on
# (repair_timing -hold on the tile's placement inserted hold1539 to hold1547).
HOLD_BUFFER_PREFIX := hold
