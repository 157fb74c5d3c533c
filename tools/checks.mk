# FOUR-STATE SIMULATION
# poppy compiles and runs in one call, starts every register at X and exits 1 on $error.
four_state_sim = poppy sim -f $(1) --top $(2) --seed $(3)
