# Simulator commands for the benches

# Four-state simulation, compiled and run in one step
SIM_RUN := poppy sim --seed 1 --threads 1 +define+FUNCTIONAL
SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
