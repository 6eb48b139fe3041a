# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of the block
# ============================================================================
# The tools' own commands stand in tools/tools.mk, the layout targets in
# flow/layout.mk. Every output goes under build/.

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := help

# ---------------------------------------------------------------- content stamps
# Rules depend on a sha256 stamp of each source, never on its date, because a
# new checkout dates every file anew while build/ is kept. The stamps are
# brought up to date while make reads its rules, so that make -n sees them too.
# A stamp is written again only when the sum differs, and a new one is dated
# 1970 so that outputs which exist are kept.
STAMP_DIR := build/stamps
stamps     = $(shell sh scripts/stamp.sh $(STAMP_DIR) $(1))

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
BENCH_TESTS  := workload hazards banks copies stream parity bist resets random partial ring faults
# The fault run puts the macro models' coupling fault into the macros whose
# BIST fail bits the mask sets.
BENCH_ARGS_faults := +macro_fault=32c64183a26459

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS      := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# CI clones without build/, which is otherwise a link into the cache.
build:
	mkdir -p build

# ---------------------------------------------------------------- macro views
# Sign-off reads the register-file macros from run-time copies of the kit's
# views without their placeholder power, so that the specification's fixed
# macro power (power.macro_mw) is the whole of it.
MACRO_VIEWS := build/kit/fakeregfile_32x46.lib build/kit/fakeregfile_64x64.lib
.PHONY: macro-views macro-views-bad
macro-views: $(MACRO_VIEWS)
build/kit/%.lib: $(call stamps,scripts/macro_power_view.py) | build
	mkdir -p build/kit
	python3 scripts/macro_power_view.py $(LIB_DIR)/$*.lib -o $@
# The copy must fail on a view whose power group is left open.
macro-views-bad: | build
	$(call expect_failure,python3 scripts/macro_power_view.py tests/cases/bad_macro_view.lib \
	  -o build/own/macro/bad.lib,build/own/macro/bad.log,is not closed)

# ---------------------------------------------------------------- synthesis
.PHONY: synth-cluster synth-vexec
synth-cluster: build/synth/cluster/cluster.v
synth-vexec: build/synth/vexec/vexec.v

build/synth/cluster/cluster.v: $(call stamps,$(RTL_COMMON) $(RTL_CLUSTER) constraints/cluster.sdc \
                               constraints/cluster_func.sdc $(SYNTH_SCRIPT) tools/tools.mk) | build
	rm -rf build/synth/cluster && mkdir -p build/synth/cluster
	$(SYNTH_CMD) cluster build/synth/cluster 2> build/synth/cluster/synth.log
	cat build/synth/cluster/cells.txt

# The cluster's slow view is read where it exists, else the cluster stays a
# black box. It is no prerequisite, so the top never starts a cluster layout.
CLUSTER_VIEW  = $(wildcard build/layout/cluster/cluster_ss.lib)
build/synth/vexec/vexec.v: $(call stamps,$(RTL_COMMON) $(RTL_CLUSTER) $(RTL_TOP) constraints/vexec.sdc \
                           constraints/vexec_func.sdc $(SYNTH_SCRIPT) tools/tools.mk) | build
	rm -rf build/synth/vexec && mkdir -p build/synth/vexec
	CLUSTER_LIB="$(CLUSTER_VIEW)" $(SYNTH_CMD) vexec build/synth/vexec 2> build/synth/vexec/synth.log
	cat build/synth/vexec/cells.txt

# ---------------------------------------------------------------- lint
# Kit cells behind the wrappers are declared by their ports alone, and so are
# the macros, whose models carry the testbench's fault hooks.
.PHONY: lint
lint: | build
	mkdir -p build/lint
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); endmodule' \
	  'module DLLx1_ASAP7_75t_L (input CLK, D, output Q); endmodule' > build/lint/kit_cells.v
	for model in $(RTL_MODELS); do awk '/^module/,/^\);/' $$model; echo endmodule; done > build/lint/macros.v
	test $$(grep -c '^module' build/lint/macros.v) -eq $(words $(RTL_MODELS))
	$(call lint_run,cluster,build/lint/kit_cells.v build/lint/macros.v,\
	  $(RTL_COMMON) $(RTL_CLUSTER),build/lint/cluster.log)
	$(call lint_run,vexec,build/lint/kit_cells.v build/lint/macros.v,\
	  $(RTL_COMMON) $(RTL_CLUSTER) $(RTL_TOP),build/lint/vexec.log)

# ---------------------------------------------------------------- MAC lane count
# The RTL builds four or eight multipliers a cluster and must refuse any other
# count at elaboration. The cluster is elaborated from a copy of the package
# with MAC_LANES = 6, which must stop on the lane check.
.PHONY: lanes-refused
lanes-refused: | build
	rm -rf build/lanes && mkdir -p build/lanes
	sed 's/\(localparam int MAC_LANES *= *\)8;/\16;/' rtl/vexec_pkg.sv > build/lanes/vexec_pkg.sv
	grep -q 'MAC_LANES *= *6;' build/lanes/vexec_pkg.sv
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); endmodule' \
	  'module DLLx1_ASAP7_75t_L (input CLK, D, output Q); endmodule' > build/lanes/kit_cells.v
	$(call expect_failure,$(call lint_run,cluster,build/lanes/kit_cells.v,\
	  build/lanes/vexec_pkg.sv $(filter-out rtl/vexec_pkg.sv,$(RTL_COMMON)) $(RTL_CLUSTER),\
	  build/lanes/lint.log),build/lanes/run.log,MAC_LANES is 6)

# ---------------------------------------------------------------- kit cell models
# The kit's cell models carry the RVT names alone. They are written under
# every flavor at run time, so that no file of the kit is kept here.
KIT_MODELS   := build/cells/asap7_models.v

$(KIT_MODELS): $(call stamps,scripts/kit_models.py) | build
	python3 scripts/kit_models.py --kit $(PLATFORM_DIR)/verilog/stdcell -o $@

# ---------------------------------------------------------------- testbench
# Each run must end on the line BENCH PASS.
# $(1) test name, $(2) run folder, $(3) more plusargs
define bench_run
	$(call sim_run,$(2)/files.f,vexec_tb,+test=$(1) $(BENCH_ARGS_$(1)) $(3)) > $(2)/$(1).log 2>&1 \
	  || { echo "bench $(1): simulator failed"; exit 1; }
	tail -n 1 $(2)/$(1).log | grep -qx 'BENCH PASS' || { echo "bench $(1): no BENCH PASS"; exit 1; }
	@echo "bench $(1): pass"

endef

.PHONY: bench
bench: $(KIT_MODELS) | build
	mkdir -p build/bench
	printf '%s\n' $(RTL_COMMON) $(RTL_MODELS) $(KIT_MODELS) $(RTL_CLUSTER) $(RTL_TOP) $(BENCH) > build/bench/files.f
	$(foreach test,$(BENCH_TESTS),$(call bench_run,$(test),build/bench))

# ---------------------------------------------------------------- testbench at four MAC lanes
# The RTL also builds four multipliers a cluster. The bench runs from a copy
# of the package with MAC_LANES = 4 and cases written for it under build/,
# so that the committed cases stay those of eight lanes.
FOUR_LANES       := build/bench-four-lanes
FOUR_LANES_TESTS := $(BENCH_TESTS)
.PHONY: bench-four-lanes
bench-four-lanes: $(KIT_MODELS) | build
	rm -rf $(FOUR_LANES) && mkdir -p $(FOUR_LANES)
	sed 's/\(localparam int MAC_LANES *= *\)8;/\14;/' rtl/vexec_pkg.sv > $(FOUR_LANES)/vexec_pkg.sv
	grep -q 'MAC_LANES *= *4;' $(FOUR_LANES)/vexec_pkg.sv
	python3 tests/cases/generate.py --package $(FOUR_LANES)/vexec_pkg.sv --out $(FOUR_LANES)/cases \
	  $(FOUR_LANES_TESTS) > $(FOUR_LANES)/generate.log
	printf '%s\n' $(FOUR_LANES)/vexec_pkg.sv $(filter-out rtl/vexec_pkg.sv,$(RTL_COMMON)) $(RTL_MODELS) \
	  $(KIT_MODELS) $(RTL_CLUSTER) $(RTL_TOP) $(BENCH) > $(FOUR_LANES)/files.f
	$(foreach test,$(FOUR_LANES_TESTS),$(call bench_run,$(test),$(FOUR_LANES),+cases=$(FOUR_LANES)/cases))

# ---------------------------------------------------------------- equivalence
# The placed, scan-stitched netlist against the RTL, with scan_en held low and
# the scan outputs left out on both sides.
EQ_NETLIST   ?= build/layout/cluster/2_place.v
EQ_LIBS       = $(SS_LIBS) $(LIB_DIR)/fakeregfile_32x46.lib
.PHONY: equiv-cluster
equiv-cluster: $(EQ_NETLIST) build/synth/cluster/cluster.v
	$(call equiv_run,cluster,$(EQ_NETLIST),$(EQ_LIBS),$(RTL_COMMON) $(RTL_CLUSTER),\
	  clk,scan_en=0,scan_out,build/synth/cluster/stages)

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
early-cluster: $(EARLY_CLUSTER) macro-views | build
	signoff run signoff/cluster.toml -j $(THREADS) --early $(EARLY_CLUSTER) --out build/signoff/early-cluster
early-vexec: $(EARLY_VEXEC) macro-views | build
	signoff run signoff/vexec.toml -j $(THREADS) --early $(EARLY_VEXEC) -D cluster_views=$(CLUSTER_VIEWS) \
	  --out build/signoff/early-vexec

# ---------------------------------------------------------------- own checks
# What the sign-off command does not measure. Each check has a bad case in
# tests/cases that it must fail on.
NETLIST      ?=
OWN_DIR      := build/own

# The final netlist and DEF of a level are those of the last stage that the
# layout flow has written. A missing one is named, so the check fails on it.
last_netlist  = $(or $(wildcard build/layout/$(1)/final.v),$(lastword $(sort $(wildcard build/layout/$(1)/[0-9]_*.v))),build/layout/$(1)/final.v)
last_def      = $(or $(wildcard build/layout/$(1)/final.def),$(lastword $(sort $(wildcard build/layout/$(1)/[0-9]_*.def))),build/layout/$(1)/final.def)
SYNTH_NETLISTS = build/synth/vexec/vexec.v build/synth/cluster/cluster.v
FINAL_NETLISTS = $(call last_netlist,vexec) $(call last_netlist,cluster)

# Design files of a run: the RTL, or NETLIST with the macro models.
RTL_SIM       = $(RTL_COMMON) $(RTL_MODELS) $(RTL_CLUSTER) $(RTL_TOP)
own_design    = $(if $(NETLIST),rtl/vexec_pkg.sv $(RTL_MODELS) $(NETLIST),$(RTL_SIM))
own_kind      = $(if $(NETLIST),netlist,rtl)

# $(1) run folder, $(2) testbench top, $(3) design files, $(4) testbench file,
# $(5) not empty for a netlist
define own_files
	@for file in $(3) $(4); do test -f $$file || { echo "$(2): $$file missing"; exit 1; }; done
	mkdir -p $(1)
	printf '%s\n' $(3) $(KIT_MODELS) $(4) > $(1)/files.f
endef
own_command   = $(if $(5),$(call gate_sim_run,$(1)/files.f,$(2)),$(call sim_run,$(1)/files.f,$(2)))

define own_sim
	$(call own_files,$(1),$(2),$(3),$(4))
	$(call own_command,$(1),$(2),$(3),$(4),$(5)) > $(1)/run.log 2>&1 \
	  || { grep -E 'FAIL|ERROR|rror' $(1)/run.log | head -n 20; exit 1; }
	grep -h '^FIGURE' $(1)/run.log || true
	grep -E '^[A-Z]+ PASS' $(1)/run.log
endef

# $(1) command that must fail, $(2) log, $(3) pattern of the expected finding
define expect_failure
	mkdir -p $(dir $(2))
	if $(1) > $(2) 2>&1; then cat $(2); echo "passed on a bad input"; exit 1; fi
	grep -E '$(3)' $(2)
endef

.PHONY: own-checks own-checks-bad
own-checks: xcheck xcheck-final bist-sim-final scan-sim slvt-share cell-total ir-total clock-tree flat-timing
own-checks-bad: xcheck-bad bist-sim-bad scan-sim-bad slvt-share-bad cell-total-bad ir-total-bad clock-tree-bad \
  macro-views-bad pin-order-bad

# ---------------------------------------------------------------- unknown outputs after reset
.PHONY: xcheck xcheck-synth xcheck-final xcheck-bad
xcheck: $(KIT_MODELS)
	$(call own_sim,$(OWN_DIR)/xcheck/$(own_kind),xcheck_tb,$(own_design),tests/own/xcheck_tb.sv,$(NETLIST))
xcheck-synth:
	$(MAKE) xcheck NETLIST="$(SYNTH_NETLISTS)"
xcheck-final:
	$(MAKE) xcheck NETLIST="$(FINAL_NETLISTS)"

# A copy of the RTL with the reset of sout_valid taken out
XCHECK_BAD := $(OWN_DIR)/xcheck/bad
xcheck-bad: $(KIT_MODELS)
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/
	patch -s -d $(XCHECK_BAD) -p1 < tests/cases/bad_xcheck.patch
	$(call own_files,$(XCHECK_BAD),xcheck_tb,$(addprefix $(XCHECK_BAD)/,$(RTL_SIM)),tests/own/xcheck_tb.sv)
	$(call expect_failure,$(call own_command,$(XCHECK_BAD),xcheck_tb),$(XCHECK_BAD)/run.log,XCHECK FAIL: sout_valid)

# ---------------------------------------------------------------- memory BIST through the TAP
.PHONY: bist-sim bist-sim-synth bist-sim-final bist-sim-bad
bist-sim: $(KIT_MODELS)
	$(call own_sim,$(OWN_DIR)/bist/$(own_kind),bist_tb,$(own_design),tests/own/bist_tb.sv,$(NETLIST))
bist-sim-synth:
	$(MAKE) bist-sim NETLIST="$(SYNTH_NETLISTS)"
bist-sim-final:
	$(MAKE) bist-sim NETLIST="$(FINAL_NETLISTS)"

# Register file macro models with bit 9 of every read stuck at 1
BIST_BAD := $(OWN_DIR)/bist/bad
bist-sim-bad: $(KIT_MODELS)
	rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)
	cp -r rtl $(BIST_BAD)/
	patch -s -d $(BIST_BAD) -p1 < tests/cases/bad_bist.patch
	$(call own_files,$(BIST_BAD),bist_tb,$(addprefix $(BIST_BAD)/,$(RTL_SIM)),tests/own/bist_tb.sv)
	$(call expect_failure,$(call own_command,$(BIST_BAD),bist_tb),$(BIST_BAD)/run.log,BIST FAIL: macro 0 .cluster 0 macro 0)

# ---------------------------------------------------------------- scan shift
# Every chain of the final netlists shifts an alternating pattern with
# test_mode and scan_en high and the reset ports inactive.
SCAN_DIR := $(OWN_DIR)/scan
.PHONY: scan-sim scan-sim-cluster scan-sim-vexec scan-sim-bad
scan-sim: scan-sim-cluster scan-sim-vexec

scan-sim-cluster: $(KIT_MODELS)
	mkdir -p $(SCAN_DIR)/cluster
	python3 scripts/scan_shift.py --top cluster --netlist $(call last_netlist,cluster) \
	  --chains build/layout/cluster/scan_chains.txt --clock clk --high test_mode scan_en \
	  -o $(SCAN_DIR)/cluster/scan_tb.sv
	$(call own_sim,$(SCAN_DIR)/cluster,scan_tb,$(RTL_MODELS) $(call last_netlist,cluster),\
	  $(SCAN_DIR)/cluster/scan_tb.sv,netlist)

scan-sim-vexec: $(KIT_MODELS)
	mkdir -p $(SCAN_DIR)/vexec
	python3 scripts/scan_shift.py --top vexec --netlist $(call last_netlist,vexec) \
	  --chains build/layout/vexec/scan_chains.txt --block-chains build/layout/cluster/scan_chains.txt \
	  --clock clk ring_clk --high test_mode scan_en rst_n ring_rst_n trst_n \
	  -o $(SCAN_DIR)/vexec/scan_tb.sv
	$(call own_sim,$(SCAN_DIR)/vexec,scan_tb,$(RTL_MODELS) $(FINAL_NETLISTS),$(SCAN_DIR)/vexec/scan_tb.sv,netlist)

# Two short chains, the second one cut by a tie on a scan input
scan-sim-bad: $(KIT_MODELS)
	mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_shift.py --top scan_pair --netlist tests/cases/bad_scan/scan_pair.v \
	  --chains tests/cases/bad_scan/scan_chains.txt --clock clk ring_clk --high test_mode scan_en rst_n \
	  -o $(SCAN_DIR)/bad/scan_tb.sv
	$(call own_files,$(SCAN_DIR)/bad,scan_tb,tests/cases/bad_scan/scan_pair.v,$(SCAN_DIR)/bad/scan_tb.sv)
	$(call expect_failure,$(call own_command,$(SCAN_DIR)/bad,scan_tb,,,netlist),$(SCAN_DIR)/bad/run.log,SCAN FAIL: chain 1:)

# ---------------------------------------------------------------- SLVT share
SLVT_LIMIT_PCT := 25
.PHONY: slvt-share slvt-share-bad
slvt-share:
	python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  cluster=$(call last_def,cluster) vexec=$(call last_def,vexec)
slvt-share-bad:
	$(call expect_failure,python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  cluster=tests/cases/bad_slvt_share.def,$(OWN_DIR)/slvt/bad.log,cluster .* over)

# ---------------------------------------------------------------- placed-cell total
# Four clusters and the top against the specification's total, as placed.
# The specification gives the total as an estimate, read here as within 10%.
CELL_TOTAL     := 133000
CELL_TOTAL_PCT := 10
.PHONY: cell-total cell-total-bad
cell-total:
	python3 scripts/cell_total.py --total $(CELL_TOTAL) --margin-pct $(CELL_TOTAL_PCT) --clusters 4 \
	  --cluster $(call last_def,cluster) --top $(call last_def,vexec)
cell-total-bad:
	$(call expect_failure,python3 scripts/cell_total.py --total $(CELL_TOTAL) --margin-pct $(CELL_TOTAL_PCT) \
	  --clusters 4 --cluster tests/cases/bad_cell_total/cluster_cells.txt \
	  --top tests/cases/bad_cell_total/vexec_cells.txt,$(OWN_DIR)/cells/bad.log,outside $(CELL_TOTAL_PCT))

# ---------------------------------------------------------------- IR drop of both levels
# Static drop adds up across the levels. 2.4% at peak is 3% at 1.25 times peak.
IR_TOTAL_PCT := 2.4
.PHONY: ir-total ir-total-bad
ir-total:
	python3 scripts/ir_total.py --limit-pct $(IR_TOTAL_PCT) \
	  cluster=build/signoff/cluster/report.json vexec=build/signoff/vexec/report.json
ir-total-bad:
	$(call expect_failure,python3 scripts/ir_total.py --limit-pct $(IR_TOTAL_PCT) \
	  cluster=tests/cases/bad_ir_total/cluster.json vexec=tests/cases/bad_ir_total/vexec.json,\
	  $(OWN_DIR)/ir/bad.log,over $(IR_TOTAL_PCT))

# ---------------------------------------------------------------- clock tree
# Skew within 5% of each clock's period among the registers, the clusters'
# registers counted at the top through their own arrivals. The insertion delay
# is held to the 300 ps of unshared clock path on which the budgets across a
# partition edge count 30 ps of derate.
CLOCK_SKEW_PCT     := 5
CLOCK_INSERTION_PS := 300
.PHONY: clock-tree clock-tree-bad
clock-tree:
	python3 scripts/clock_tree.py --skew-pct $(CLOCK_SKEW_PCT) --insertion-ps $(CLOCK_INSERTION_PS) \
	  --clock clk=1.111 --clock ring_clk=10 --clock tck=40 \
	  --block cluster=build/layout/cluster/clock_tree.rpt \
	  cluster=build/layout/cluster/clock_tree.rpt vexec=build/layout/vexec/clock_tree.rpt
clock-tree-bad:
	$(call expect_failure,python3 scripts/clock_tree.py --skew-pct $(CLOCK_SKEW_PCT) \
	  --insertion-ps $(CLOCK_INSERTION_PS) --clock clk=1.111 --clock ring_clk=10 --clock tck=40 \
	  cluster=tests/cases/bad_clock_tree.rpt,$(OWN_DIR)/clock/bad.log,cluster clk skew)

# ---------------------------------------------------------------- hand-off views
# Each level's routed database and views, the mode constraints, scan chains,
# pin order and simulation logs, with a MANIFEST of sources and sha256 sums.
# A layout file is made here only when it is missing, so that a newer script
# or RTL file never starts a layout from this target.
# The simulations are not started from here, so that the hand-off carries the
# runs that were checked. A missing log, one older than its netlist or one
# without its PASS line stops the target (make bist-sim-final scan-sim).
HANDOFF_DIR   := build/handoff
HANDOFF_MODES := func shift capture bist

# Hand-off name=source, the routed stage under the level's name
handoff_stage   = $(foreach ext,odb def v spef,$(1).$(ext)=build/layout/$(1)/$(2).$(ext))
handoff_sdc     = $(foreach sdc,$(1) $(addprefix $(1)_,$(HANDOFF_MODES)),constraints/$(sdc).sdc=constraints/$(sdc).sdc)
handoff_sources = $(filter build/layout/%,$(foreach pair,$(1),$(lastword $(subst =, ,$(pair)))))
handoff_missing = $(filter-out $(wildcard $(call handoff_sources,$(1))),$(call handoff_sources,$(1)))

HANDOFF_cluster := $(call handoff_stage,cluster,5_eco) $(call handoff_sdc,cluster) \
  $(foreach view,cluster.gds cluster.lef cluster_ss.lib cluster_tt.lib cluster_ff.lib scan_chains.txt,\
    $(view)=build/layout/cluster/$(view)) \
  scan_shift.log=$(SCAN_DIR)/cluster/run.log
HANDOFF_vexec   := $(call handoff_stage,vexec,final) $(call handoff_sdc,vexec) \
  vexec.gds=build/layout/vexec/final.gds scan_chains.txt=build/layout/vexec/scan_chains.txt \
  scan_shift.log=$(SCAN_DIR)/vexec/run.log bist.log=$(OWN_DIR)/bist/netlist/run.log

# $(1) level, $(2) simulation logs, $(3) netlists that each must have run on
define handoff_logs
	@for log in $(2); do \
	  test -f $$log || { echo "handoff $(1): $$log missing, run make bist-sim-final scan-sim"; failed=1; continue; }; \
	  for netlist in $(3); do \
	    grep -sqxF $$netlist $$(dirname $$log)/files.f && test $$log -nt $$netlist \
	      || { echo "handoff $(1): $$log is no run on the present $$netlist"; failed=1; }; \
	  done; \
	  grep -qE '^[A-Z]+ PASS' $$log || { echo "handoff $(1): $$log holds no PASS line"; failed=1; }; \
	done; exit $${failed:-0}
endef

# $(1) level, $(2) routed stage, $(3) hand-off names with their sources. The
# level is written beside its folder and moved in at the end, so that a failed
# copy leaves no partial hand-off under the level's name.
define handoff_copy
	rm -rf $(HANDOFF_DIR)/$(1).partial && mkdir -p $(HANDOFF_DIR)/$(1).partial/constraints
	printf '%s\n' '# hand-off of $(1): file, source, sha256' \
	  '# pin_order.txt is written by scripts/pin_order.py from the DEF named as its source' \
	  '# the constraints source /opt/signoff/sdc.tcl, installed with the sign-off command' \
	  > $(HANDOFF_DIR)/$(1).partial/MANIFEST
	python3 scripts/pin_order.py build/layout/$(1)/$(2).def -o $(HANDOFF_DIR)/$(1).partial/pin_order.txt
	@for pair in $(3); do cp $${pair#*=} $(HANDOFF_DIR)/$(1).partial/$${pair%%=*}; done
	@cd $(HANDOFF_DIR)/$(1).partial && for pair in $(3) pin_order.txt=build/layout/$(1)/$(2).def; do \
	  printf '%-32s %-36s %s\n' $${pair%%=*} $${pair#*=} $$(sha256sum $${pair%%=*} | cut -d' ' -f1); \
	done >> MANIFEST
	rm -rf $(HANDOFF_DIR)/$(1) && mv $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/$(1)
	@echo "handoff $(1): $$(grep -vc '^#' $(HANDOFF_DIR)/$(1)/MANIFEST) files in $(HANDOFF_DIR)/$(1)"
endef

.PHONY: handoff handoff-cluster handoff-vexec pin-order-bad
handoff: handoff-cluster handoff-vexec

handoff-cluster: $(call handoff_missing,$(HANDOFF_cluster)) | build
	$(call handoff_logs,cluster,$(SCAN_DIR)/cluster/run.log,build/layout/cluster/5_eco.v)
	$(call handoff_copy,cluster,5_eco,$(HANDOFF_cluster))

handoff-vexec: $(call handoff_missing,$(HANDOFF_vexec)) | build
	$(call handoff_logs,vexec,$(SCAN_DIR)/vexec/run.log $(OWN_DIR)/bist/netlist/run.log,\
	  build/layout/vexec/final.v build/layout/cluster/5_eco.v)
	$(call handoff_copy,vexec,final,$(HANDOFF_vexec))

# The pin order must fail on a signal pin that was never placed.
pin-order-bad:
	$(call expect_failure,python3 scripts/pin_order.py tests/cases/bad_pin_order.def \
	  -o $(OWN_DIR)/pin_order/bad.txt,$(OWN_DIR)/pin_order/bad.log,sout_data.0. has no placed location)

# ---------------------------------------------------------------- continuous integration
.PHONY: ci ci-function
# The testbench passes, so its mutants run on every landing; coverage runs
# from the RTL freeze on. The cluster is tested where it stands, so its mutants
# are drawn in the top's run.
ci-function: macro-views | build
	signoff run signoff/vexec.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-vexec
	signoff run signoff/cluster.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/ci-cluster

ci: ci-function lint lanes-refused bench-four-lanes synth-cluster layout-cluster-place layout-check-cluster layout-check-bad equiv-cluster \
  synth-vexec early

# ---------------------------------------------------------------- flat timing
# The whole block in one timer, each cluster instance read from the cluster's
# own netlist and parasitics. It fails on a negative worst slack, and on a
# missing input, report line or figure.
FLAT_DIR     := build/flat
FLAT_MODES   ?= func shift capture bist
FLAT_CORNERS ?= SS FF
.PHONY: flat-timing
flat-timing: | build
	mkdir -p $(FLAT_DIR)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner \
	  TOP_NETLIST=$(call last_netlist,vexec) TOP_SPEF=build/layout/vexec/final.spef \
	  CLUSTER_NETLIST=$(call last_netlist,cluster) CLUSTER_SPEF=build/layout/cluster/5_eco.spef \
	  REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	  $(TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  slack=$$(awk '/^worst slack/ {print $$NF}' $(FLAT_DIR)/$${mode}_$$corner.rpt); \
	  test -n "$$slack" || { echo "flat $$mode $$corner: no worst slack in the report"; exit 1; }; \
	  echo "FIGURE flat_slack_$${mode}_$${corner}_ps $$slack"; \
	  awk -v s="$$slack" 'BEGIN { exit !(s >= 0) }' || failed=1; \
	done; done; exit $${failed:-0}

# ---------------------------------------------------------------- sign-off
# The whole rebuild, outside CI: every level from the RTL to GDS, then the
# cluster, whose pass the top's run needs. SIGNOFF_FLAGS=--record writes the
# runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-cluster signoff-vexec signoff
signoff-cluster: synth-cluster macro-views
	$(MAKE) layout-cluster
	signoff run signoff/cluster.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cluster
# The top's synthesis reads the cluster's slow view, so it starts in a make
# call of its own once the cluster's views exist.
signoff-vexec: macro-views
	$(MAKE) synth-vexec
	$(MAKE) layout-vexec
	signoff run signoff/vexec.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/vexec
# The own checks run after the top's sign-off, whatever its verdict.
signoff:
	rm -rf build/synth build/layout build/signoff build/equiv build/own
	$(MAKE) signoff-cluster || failed=1; \
	$(MAKE) signoff-vexec || failed=1; \
	$(MAKE) -k own-checks || failed=1; exit $${failed:-0}

# ---------------------------------------------------------------- help
.PHONY: help
help:
	@echo "targets: synth-cluster synth-vexec lint bench equiv-cluster early ci"
	@echo "         layout-cluster layout-vexec signoff-cluster signoff-vexec signoff"
	@echo "         own-checks own-checks-bad xcheck bist-sim scan-sim slvt-share cell-total"
	@echo "         ir-total clock-tree (xcheck and bist-sim take NETLIST=...)"
	@echo "         handoff pin-order-bad"
