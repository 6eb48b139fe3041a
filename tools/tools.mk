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

# $(1) top, $(2) own models of kit cells and macros, $(3) sources, $(4) log
lint_run        = $(LINT_CMD) --top $(1) $(addprefix --ours ,$(2)) --empty-blackboxes $(3) 2>&1 | tee $(4)

# ---------------------------------------------------------------- layout
LAYOUT         ?= laypnr -threads $(THREADS) -exit
LAYOUT_HOOK    ?=

# ---------------------------------------------------------------- flat timing
# The place-and-route tool's timer reads the whole block with every cluster
# flat in about 20 seconds a mode and corner, where sta took over ten minutes.
TIMER          ?= laypnr -threads $(THREADS) -exit

# ---------------------------------------------------------------- simulation
SIM            ?= poppy
SIM_CMD         = $(SIM) sim --threads $(THREADS)

# $(1) file list, $(2) top, $(3) plusargs. Netlists run with their cells'
# specify blocks off, so every cell switches in zero time.
sim_run         = $(SIM_CMD) -f $(1) --top $(2) $(3)
gate_sim_run    = $(SIM_CMD) -nospecify -f $(1) --top $(2) $(3)

# ---------------------------------------------------------------- equivalence
EQCHECK        ?= eqcheck
EQ_REF_CMD      = $(SYNTH) ref --threads $(THREADS)
EQ_JOB          := tools/eqcheck/job.py
EQ_WALL_S      ?= 2400

# The checker refuses a path through a link and inputs in its working folder,
# so it runs in the real folder behind build/, with its inputs in in/.
# $(1) level, $(2) netlist, $(3) Liberty files, $(4) RTL, $(5) clocks,
# $(6) constant inputs, $(7) outputs left out, $(8) synthesis stages
equiv_work      = $(realpath build)/equiv/$(1)
define equiv_run
	rm -rf $(call equiv_work,$(1)) && mkdir -p $(call equiv_work,$(1))/in
	$(EQ_REF_CMD) --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(7)) \
	  --findings $(call equiv_work,$(1))/in/ref.findings -o $(call equiv_work,$(1))/in/ref.v \
	  $(4) 2> $(call equiv_work,$(1))/ref.log
	python3 $(EQ_JOB) --work $(call equiv_work,$(1)) --top $(1) --netlist $(2) \
	  $(addprefix --lib ,$(3)) $(addprefix --clock ,$(5)) $(addprefix --const ,$(6)) \
	  $(addprefix --remove-port ,$(7)) --hints $(8) --wall $(EQ_WALL_S) --threads $(THREADS)
	cd $(call equiv_work,$(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 $(call equiv_work,$(1))/run.log; exit 1; }
	tail -n 5 $(call equiv_work,$(1))/run.log
endef

# The target's earlier name
.PHONY: eqcheck-cluster
eqcheck-cluster: equiv-cluster
