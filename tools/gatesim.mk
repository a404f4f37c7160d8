# Gate-level simulation of the layout's netlists

# Four-state simulation from X, compiled and run in one step, on one thread so that runs repeat exactly.
# Timing checks and specify paths stay off, because the netlists carry no delays.
GATESIM         := poppy sim --seed 1 --threads 1 --repeat -nospecify +define+FUNCTIONAL

# Run a testbench: $(1) files, $(2) top module, $(3) plusargs; exits non-zero on an error
gatesim = $(GATESIM) $(1) --top $(2) $(3)
