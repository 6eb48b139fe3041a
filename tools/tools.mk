# ============================================================================
# tools.mk : tool commands and options for the Makefile
# ============================================================================

# ---------------------------------------------------------------- threads
THREADS        ?= 4

# ---------------------------------------------------------------- synthesis
SYNTH          ?= gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VT       ?= LVT RVT
SYNTH_CMD       = SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------- lint
LINT_CMD        = $(SYNTH) lint --rules chip --portable --threads $(THREADS)

# ---------------------------------------------------------------- layout
LAYOUT         ?= laypnr -threads $(THREADS) -exit
LAYOUT_HOOK    ?=

# ---------------------------------------------------------------- simulation
SIM            ?= poppy
SIM_CMD         = $(SIM) sim --threads $(THREADS)

# ---------------------------------------------------------------- equivalence
EQCHECK        ?= eqcheck
EQ_REF_CMD      = $(SYNTH) ref --threads $(THREADS)
EQ_JOB          := tools/eqcheck/job.py
EQ_WALL_S      ?= 2400
