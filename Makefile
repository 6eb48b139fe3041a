# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of the block
# ============================================================================
# The tools' own commands stand in tools/tools.mk, the layout targets in
# flow/layout.mk. Every output goes under build/.

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ---------------------------------------------------------------- sources
RTL_COMMON   := rtl/vexec_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_CLUSTER  := $(sort $(wildcard rtl/cluster/*.sv))
RTL_TOP      := $(sort $(wildcard rtl/top/*.sv))
RTL_MODELS   := $(sort $(wildcard rtl/models/*.v))
BENCH        := $(filter-out tb/vexec_tb.sv,$(sort $(wildcard tb/*.sv))) tb/vexec_tb.sv
BENCH_TESTS  := workload hazards banks copies stream parity bist resets random partial ring

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS      := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# CI clones without build/, which is otherwise a link into the cache.
build:
	mkdir -p build

# ---------------------------------------------------------------- synthesis
.PHONY: synth-cluster synth-vexec
synth-cluster: build/synth/cluster/cluster.v
synth-vexec: build/synth/vexec/vexec.v

build/synth/cluster/cluster.v: $(RTL_COMMON) $(RTL_CLUSTER) constraints/cluster.sdc constraints/cluster_func.sdc \
                               $(SYNTH_SCRIPT) tools/tools.mk | build
	rm -rf build/synth/cluster && mkdir -p build/synth/cluster
	$(SYNTH_CMD) cluster build/synth/cluster 2> build/synth/cluster/synth.log
	cat build/synth/cluster/cells.txt

# The cluster's slow view is read where it exists, else the cluster stays a
# black box. It is no prerequisite, so the top never starts a cluster layout.
CLUSTER_VIEW  = $(wildcard build/layout/cluster/cluster_ss.lib)
build/synth/vexec/vexec.v: $(RTL_COMMON) $(RTL_CLUSTER) $(RTL_TOP) constraints/vexec.sdc constraints/vexec_func.sdc \
                           $(SYNTH_SCRIPT) tools/tools.mk | build
	rm -rf build/synth/vexec && mkdir -p build/synth/vexec
	CLUSTER_LIB="$(CLUSTER_VIEW)" $(SYNTH_CMD) vexec build/synth/vexec 2> build/synth/vexec/synth.log
	cat build/synth/vexec/cells.txt

# ---------------------------------------------------------------- lint
# Kit cells behind the wrappers are declared by their ports alone.
.PHONY: lint
lint: | build
	mkdir -p build/lint
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); endmodule' \
	  'module DLLx1_ASAP7_75t_L (input CLK, D, output Q); endmodule' > build/lint/kit_cells.v
	$(LINT_CMD) --top cluster --ours build/lint/kit_cells.v --ours rtl/models/fakeregfile_32x46.v \
	  --empty-blackboxes $(RTL_COMMON) $(RTL_CLUSTER) 2>&1 | tee build/lint/cluster.log
	$(LINT_CMD) --top vexec --ours build/lint/kit_cells.v --ours rtl/models/fakeregfile_32x46.v \
	  --ours rtl/models/fakeregfile_64x64.v --empty-blackboxes \
	  $(RTL_COMMON) $(RTL_CLUSTER) $(RTL_TOP) 2>&1 | tee build/lint/vexec.log

# ---------------------------------------------------------------- testbench
# Each run must end on the line BENCH PASS.
.PHONY: bench
bench: | build
	mkdir -p build/bench
	printf '%s\n' $(RTL_COMMON) $(RTL_MODELS) $(RTL_CLUSTER) $(RTL_TOP) $(BENCH) > build/bench/files.f
	for test in $(BENCH_TESTS); do \
	  $(SIM_CMD) -f build/bench/files.f --top vexec_tb +test=$$test > build/bench/$$test.log 2>&1 \
	    || { echo "bench $$test: simulator failed"; exit 1; }; \
	  tail -n 1 build/bench/$$test.log | grep -qx 'BENCH PASS' \
	    || { echo "bench $$test: no BENCH PASS"; exit 1; }; \
	  echo "bench $$test: pass"; \
	done

# ---------------------------------------------------------------- equivalence
# The placed, scan-stitched netlist against the RTL, with scan_en held low and
# the scan outputs left out on both sides. The check runs in the real folder
# behind build/, with its inputs one folder down.
EQ_NETLIST   ?= build/layout/cluster/2_place.v
EQ_WORK       = $(realpath build)/eqcheck/cluster
.PHONY: eqcheck-cluster
eqcheck-cluster: $(EQ_NETLIST) build/synth/cluster/cluster.v
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	$(EQ_REF_CMD) --top cluster $(addprefix --lib ,$(SS_LIBS) $(LIB_DIR)/fakeregfile_32x46.lib) \
	  --remove-port scan_out --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v \
	  $(RTL_COMMON) $(RTL_CLUSTER) 2> $(EQ_WORK)/ref.log
	python3 $(EQ_JOB) --work $(EQ_WORK) --top cluster --netlist $(EQ_NETLIST) \
	  $(addprefix --lib ,$(SS_LIBS) $(LIB_DIR)/fakeregfile_32x46.lib) \
	  --clock clk --const scan_en=0 --remove-port scan_out \
	  --hints build/synth/cluster/stages --wall $(EQ_WALL_S) --threads $(THREADS)
	cd $(EQ_WORK) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 $(EQ_WORK)/run.log; exit 1; }
	tail -n 5 $(EQ_WORK)/run.log

# ---------------------------------------------------------------- early checks
# Constraints of every mode against the placed cluster and the synthesized top.
EARLY_CLUSTER ?= build/layout/cluster/2_place.def
EARLY_VEXEC   ?= build/synth/vexec/vexec.v

# The top is judged with the cluster's views only once all three corners exist;
# a folder without them leaves the cluster's arcs out.
VIEW_FILES    = $(foreach corner,ss tt ff,build/layout/cluster/cluster_$(corner).lib)
CLUSTER_VIEWS = $(if $(filter 3,$(words $(wildcard $(VIEW_FILES)))),build/layout/cluster,build/layout/cluster/no-views)
.PHONY: early early-cluster early-vexec
early: early-cluster early-vexec
early-cluster: $(EARLY_CLUSTER) | build
	signoff run signoff/cluster.toml -j $(THREADS) --early $(EARLY_CLUSTER) --out build/signoff/early-cluster
early-vexec: $(EARLY_VEXEC) | build
	signoff run signoff/vexec.toml -j $(THREADS) --early $(EARLY_VEXEC) -D cluster_views=$(CLUSTER_VIEWS) \
	  --out build/signoff/early-vexec

# ---------------------------------------------------------------- continuous integration
.PHONY: ci ci-function
ci-function: | build
	signoff run signoff/vexec.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci-vexec
	signoff run signoff/cluster.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci-cluster

ci: ci-function synth-cluster layout-cluster-place layout-check eqcheck-cluster synth-vexec early

# ---------------------------------------------------------------- sign-off
# The whole rebuild, outside CI: every level from the RTL to GDS, then the
# cluster, whose pass the top's run needs.
.PHONY: signoff-cluster signoff-vexec signoff
signoff-cluster: synth-cluster layout-cluster
	signoff run signoff/cluster.toml -j $(THREADS) --out build/signoff/cluster
signoff-vexec: synth-vexec layout-vexec
	signoff run signoff/vexec.toml -j $(THREADS) --out build/signoff/vexec
signoff:
	rm -rf build/synth build/layout build/signoff build/eqcheck
	$(MAKE) signoff-cluster
	$(MAKE) layout-cluster-abstract
	$(MAKE) signoff-vexec

# ---------------------------------------------------------------- help
.PHONY: help
help:
	@echo "targets: synth-cluster synth-vexec lint bench eqcheck-cluster early ci"
	@echo "         layout-cluster layout-vexec signoff-cluster signoff-vexec signoff"
