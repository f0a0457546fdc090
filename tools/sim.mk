# Four-state simulation runs of the project's benches.
SIMULATOR := poppy sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_CACHE ?= build/bench/poppy/cache

.PHONY: four_state sim-four-state

# Top-level bench: tb/run_bench.sh
four_state:
	$(SIMULATOR) -f $(BENCH_FILES) --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --cache $(SIM_CACHE) $(BENCH_ARGS)

# Unit benches, optionally from a random start of the named modules
sim-four-state:
	$(SIMULATOR) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  $(if $(strip $(SIM_RANDOM_START)),--two-state=random:$(SIM_SEED) $(foreach module,$(SIM_RANDOM_START),--two-state-module $(module))) \
	  $(SIM_ARGS)
