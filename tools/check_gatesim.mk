# Gate-level simulation in poppy

# The kit's cell models run without their specify blocks, so every cell switches in zero time.
GATE_SIM_THREADS ?= 1
GATE_SIM_OPTIONS = +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
  --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)

# one run of the gate-level bench: $(1) file list, $(2) plusargs
GATE_SIM_RUN = $(SIM) sim $(GATE_SIM_OPTIONS) -f $(1) --top hsw_gate_tb --seed 1 $(2)
