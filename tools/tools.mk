# Tool commands and options

THREADS ?= 4

# Synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= high
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

# Log lines of a constraint that matched nothing or did nothing, which fail a stage
SYNTH_SDC_MISSES := \[SDC-00[0-9]\] [^ :]*\.sdc
PNR_SDC_MISSES   := (port|pin|instance|net|clock|cell) '[^']*' not found|does nothing

# Place and route, with the hook that holds its own settings
PNR         := laypnr
PNR_FLAGS   := -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOK    := tools/hooks/pnr.tcl
PNR_VERSION := $(shell $(PNR) --version 2>&1 | head -1)

# Static timing on a saved layout
STA       := $(PNR)
STA_FLAGS := $(PNR_FLAGS)

# Equivalence: reference, job and check in one hook
EQUIV         := tools/hooks/equiv.sh
EQUIV_WALL_S  ?= 900
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# Equivalence from reset with inputs held, against a copy that holds the same registers at 0
EQUIV_TIED := tools/hooks/tied.sh

# Layout viewer for pictures and DEF checks
VIEWER       := openroad
VIEWER_FLAGS := -no_init -no_splash -exit -threads $(THREADS)

export THREADS SYNTH_EFFORT PNR_HOOK EQUIV_WALL_S
