# ==============================================================================
# sim.mk
# Simulator command lines
# ==============================================================================

SIM_EXE     := poppy
SIM_THREADS ?= 2

# Specify blocks and timing checks are off, so the kit's cell models run at
# zero delay. Every run starts from unknown register contents.
SIM_FLAGS = sim -nospecify --seed 1 --threads $(SIM_THREADS)

# simulate FILE_LIST,TOP,LOG,PLUSARGS
simulate = $(SIM_EXE) $(SIM_FLAGS) -f $(1) --top $(2) $(4) > $(3) 2>&1

# simulate_activity FILE_LIST,TOP,LOG,PLUSARGS,SAIF,SCOPE,FROM_PS
# Net toggles below SCOPE from FROM_PS to the end of the run, as SAIF.
simulate_activity = $(SIM_EXE) $(SIM_FLAGS) -f $(1) --top $(2) \
	--activity $(5) --activity-scope $(6) --activity-from $(7) $(4) > $(3) 2>&1
