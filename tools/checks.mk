# OWN CHECKS
# The simulator runs the gate netlists without their specify blocks, from unknown
# flops, and the RTL in four states. It exits 1 on $error.
CHECK_SIM_GATES = $(SIM) sim -nospecify --threads $(THREADS) --top
CHECK_SIM_RTL   = $(SIM) sim --threads $(THREADS) --top

# The router's timer runs the flat timing and clock slew sessions.
CHECK_TIMER = $(PNR_RUN)
