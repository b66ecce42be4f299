# TIMING
# A session of the layout tool, which reads OpenROAD's commands
# $(1): script, $(2): log
CHECK_TIMING = $(LAYPNR) -threads $(TOOL_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# SIMULATION
# Four states, with the cells' specify blocks off, so netlists run with zero
# delay
# $(1): file list, $(2): top, $(3): plusargs, $(4): log
CHECK_SIMULATE = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) -f $(1) --top $(2) $(3) > $(4) 2>&1
