# ==============================================================================
# layout.mk : layout stages of the cluster and the top
# ==============================================================================

# LAYOUT runs one Tcl script in the place-and-route tool and comes from the
# tools include. Pictures are drawn by the open OpenROAD from each stage's DEF.

OPENROAD      ?= openroad
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR    ?= build/layout
PYTHON        ?= python3

LAYOUT_NETLIST_cluster ?= build/synth/cluster/cluster.v
LAYOUT_NETLIST_vexec   ?= build/synth/vexec/vexec.v
LAYOUT_VIEWS_cluster   ?= $(LAYOUT_DIR)/cluster
LAYOUT_SDC_cluster     ?= $(firstword $(wildcard constraints/cluster_flow.sdc) $(LAYOUT_DIR)/stub/cluster.sdc)
LAYOUT_SDC_vexec       ?= $(firstword $(wildcard constraints/vexec_flow.sdc) $(LAYOUT_DIR)/stub/vexec.sdc)

LAYOUT_COMMON := $(addprefix flow/common/,setup.tcl settings.tcl procs.tcl pins.tcl \
  scan_procs.tcl scan_swap.tcl)
LAYOUT_PLACE  := flow/common/place.tcl flow/common/scan_stitch.tcl

layout_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) \
  LAYOUT_OUT=$(LAYOUT_DIR)/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) \
  VIEWS_cluster=$(LAYOUT_VIEWS_cluster) LAYOUT_HOOK=$(LAYOUT_HOOK)

# $(1) level, $(2) script, $(3) log name, $(4) input stage, $(5) more settings
define layout_run
	@mkdir -p $(LAYOUT_DIR)/$(1)
	$(call layout_env,$(1)) $(if $(4),STAGE_IN=$(LAYOUT_DIR)/$(1)/$(4).odb) $(5) \
	  $(LAYOUT) flow/$(1)/$(2) > $(LAYOUT_DIR)/$(1)/$(3).log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$(1)/$(3).log; false)
endef

# $(1) level, $(2) stage
define layout_picture
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/$(1)/$(2).def \
	  PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
	  PICTURE_PNG=$(LAYOUT_DIR)/$(1)/$(2).png PICTURE_GRID=$(if $(filter 1_%,$(2)),1,0) \
	  PICTURE_DENSITY_PNG=$(LAYOUT_DIR)/$(1)/$(2)_density.png \
	  PICTURE_CONGESTION_PNG=$(LAYOUT_DIR)/$(1)/$(2)_congestion.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/picture.tcl \
	  > $(LAYOUT_DIR)/$(1)/$(2)_picture.log 2>&1
endef

.PHONY: layout layout-check layout-check-cluster layout-check-vexec layout-check-bad layout-pictures
.PHONY: layout-cluster layout-cluster-floorplan layout-cluster-place layout-cluster-abstract
.PHONY: layout-cluster-cts layout-cluster-route layout-cluster-eco layout-cluster-gds
.PHONY: layout-cluster-picture
.PHONY: layout-vexec layout-vexec-floorplan layout-vexec-place layout-vexec-cts layout-vexec-route
.PHONY: layout-vexec-eco layout-vexec-final layout-vexec-gds layout-vexec-picture

layout: layout-cluster layout-vexec

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
CLUSTER_DIR := $(LAYOUT_DIR)/cluster
PICTURE_LEFS_cluster := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PICTURE_RESOLUTION_cluster := 0.08

# The abstract is written from the latest stage there is, because the top
# reads it. A routed stage is timed from its own extraction.
CLUSTER_ABSTRACT_FROM ?= $(or $(basename $(notdir $(lastword $(wildcard \
  $(CLUSTER_DIR)/4_route.odb $(CLUSTER_DIR)/5_eco.odb)))),2_place)
abstract_settings = $(if $(filter 2_place,$(CLUSTER_ABSTRACT_FROM)),,CLOCK_TREE_BUILT=1 \
  STAGE_SPEF=$(CLUSTER_DIR)/$(CLUSTER_ABSTRACT_FROM).spef)

# The whole cluster: the views, GDS and picture are made from the final stage
# in a second make call, because the abstract's source stage is chosen from
# the files that exist when make starts.
layout-cluster: layout-cluster-eco
	$(MAKE) layout-cluster-abstract layout-cluster-gds layout-cluster-picture CLUSTER_ABSTRACT_FROM=$(CLUSTER_FINAL)
layout-cluster-floorplan: $(CLUSTER_DIR)/1_floorplan.odb
layout-cluster-place: $(CLUSTER_DIR)/2_place.odb
layout-cluster-cts: $(CLUSTER_DIR)/3_cts.odb
layout-cluster-route: $(CLUSTER_DIR)/4_route.odb
layout-cluster-eco: $(CLUSTER_DIR)/5_eco.odb
layout-cluster-abstract: $(CLUSTER_DIR)/cluster.lef $(CLUSTER_DIR)/cluster_ss.lib \
  $(CLUSTER_DIR)/cluster_tt.lib $(CLUSTER_DIR)/cluster_ff.lib
layout-cluster-gds: $(CLUSTER_DIR)/cluster.gds
layout-cluster-picture: $(CLUSTER_DIR)/cluster.png

$(CLUSTER_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST_cluster) $(call stamps,$(LAYOUT_SDC_cluster) $(LAYOUT_COMMON) \
    flow/cluster/settings.tcl flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/pdn.tcl)
	$(call layout_run,cluster,floorplan.tcl,1_floorplan)

$(CLUSTER_DIR)/2_place.odb: $(CLUSTER_DIR)/1_floorplan.odb $(call stamps,$(LAYOUT_PLACE))
	$(call layout_run,cluster,../common/place.tcl,2_place,1_floorplan)

$(CLUSTER_DIR)/3_cts.odb: $(CLUSTER_DIR)/2_place.odb $(call stamps,flow/common/cts.tcl)
	$(call layout_run,cluster,../common/cts.tcl,3_cts,2_place)

$(CLUSTER_DIR)/4_route.odb: $(CLUSTER_DIR)/3_cts.odb $(call stamps,flow/common/route.tcl)
	$(call layout_run,cluster,../common/route.tcl,4_route,3_cts,CLOCK_TREE_BUILT=1)

$(CLUSTER_DIR)/5_eco.odb: $(CLUSTER_DIR)/4_route.odb $(call stamps,flow/common/eco.tcl)
	$(call layout_run,cluster,../common/eco.tcl,5_eco,4_route,CLOCK_TREE_BUILT=1 \
	  STAGE_SPEF=$(CLUSTER_DIR)/4_route.spef)

# The top's drop analysis draws a block's current at the middle of each
# supply pin shape, so the M6 straps are given as segments of one M6 pitch,
# which the cluster's cells draw their current along.
CLUSTER_PIN_SEGMENT := 5.4

$(CLUSTER_DIR)/cluster.lef: $(CLUSTER_DIR)/$(CLUSTER_ABSTRACT_FROM).odb $(call stamps,flow/cluster/abstract.tcl \
    flow/common/split_pins.py)
	$(call layout_run,cluster,abstract.tcl,abstract_lef,$(CLUSTER_ABSTRACT_FROM),$(abstract_settings))
	$(PYTHON) flow/common/split_pins.py $@ --length $(CLUSTER_PIN_SEGMENT) -o $@.split
	mv $@.split $@

# One session a corner, or the fast view takes the slow clock-to-output. The
# views are written without driving cells on the inputs.
$(CLUSTER_DIR)/cluster_%.lib: $(CLUSTER_DIR)/$(CLUSTER_ABSTRACT_FROM).odb $(call stamps,flow/cluster/abstract.tcl)
	$(call layout_run,cluster,abstract.tcl,abstract_$*,$(CLUSTER_ABSTRACT_FROM),CORNERS=$* SDC_VIEWS=1 $(abstract_settings))

# The GDS and the picture show the last stage of the flow. The register file
# macros have no layout in the kit and stay empty cells in the GDS.
CLUSTER_FINAL ?= 5_eco

# The eco stage writes the clock tree report, from the final tree.
$(CLUSTER_DIR)/clock_tree.rpt: $(CLUSTER_DIR)/$(CLUSTER_FINAL).odb
	@test -f $@ || { echo "$@ was not written by the $(CLUSTER_FINAL) stage"; false; }

$(CLUSTER_DIR)/cluster.gds: $(CLUSTER_DIR)/$(CLUSTER_FINAL).odb $(call stamps,flow/common/stream_gds.py)
	$(PYTHON) flow/common/stream_gds.py --def $(CLUSTER_DIR)/$(CLUSTER_FINAL).def \
	  --platform $(PLATFORM_DIR) --lef $(PICTURE_LEFS_cluster) --allow-empty 'fakeregfile_.*' \
	  -o $@ > $(CLUSTER_DIR)/cluster_gds.log 2>&1 || (tail -20 $(CLUSTER_DIR)/cluster_gds.log; false)

$(CLUSTER_DIR)/cluster.png: $(CLUSTER_DIR)/$(CLUSTER_FINAL).odb $(call stamps,flow/common/picture.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CLUSTER_DIR)/$(CLUSTER_FINAL).def \
	  PICTURE_LEFS="$(PICTURE_LEFS_cluster)" PICTURE_WIDTH=1200 PICTURE_CLOCK=1 PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/picture.tcl \
	  > $(CLUSTER_DIR)/cluster_picture.log 2>&1

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top reads the cluster's abstract, timing views and GDS from
# LAYOUT_VIEWS_cluster, by default the cluster's own layout folder.
VEXEC_DIR := $(LAYOUT_DIR)/vexec
VEXEC_VIEWS := $(addprefix $(LAYOUT_VIEWS_cluster)/,cluster.lef cluster_ss.lib cluster_ff.lib)
PICTURE_LEFS_vexec := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LAYOUT_VIEWS_cluster)/cluster.lef
PICTURE_RESOLUTION_vexec := 0.2

VEXEC_SOURCES := signoff/vexec_power_sources.toml

layout-vexec: layout-vexec-final $(VEXEC_SOURCES)
layout-vexec-floorplan: $(VEXEC_DIR)/1_floorplan.odb
layout-vexec-place: $(VEXEC_DIR)/2_place.odb
layout-vexec-cts: $(VEXEC_DIR)/3_cts.odb
layout-vexec-route: $(VEXEC_DIR)/4_route.odb
layout-vexec-eco: $(VEXEC_DIR)/6_eco.odb
layout-vexec-gds: $(VEXEC_DIR)/final.gds
layout-vexec-picture: $(VEXEC_DIR)/vexec.png
layout-vexec-final: $(VEXEC_DIR)/final.odb $(VEXEC_DIR)/final.gds $(VEXEC_DIR)/vexec.png

$(VEXEC_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST_vexec) $(VEXEC_VIEWS) $(call stamps,$(LAYOUT_SDC_vexec) \
    $(LAYOUT_COMMON) flow/vexec/settings.tcl flow/vexec/floorplan.tcl flow/vexec/pins.tcl \
    flow/vexec/pdn.tcl)
	$(call layout_run,vexec,floorplan.tcl,1_floorplan)

$(VEXEC_DIR)/2_place.odb: $(VEXEC_DIR)/1_floorplan.odb $(call stamps,$(LAYOUT_PLACE))
	$(call layout_run,vexec,../common/place.tcl,2_place,1_floorplan)

# The tree also reads the cluster's clock tree report, whose register arrivals
# set the delay at each cluster's clock pin.
$(VEXEC_DIR)/3_cts.odb: $(VEXEC_DIR)/2_place.odb $(call stamps,flow/common/cts.tcl) \
    $(LAYOUT_VIEWS_cluster)/clock_tree.rpt
	$(call layout_run,vexec,../common/cts.tcl,3_cts,2_place)

$(VEXEC_DIR)/4_route.odb: $(VEXEC_DIR)/3_cts.odb $(call stamps,flow/common/route.tcl)
	$(call layout_run,vexec,../common/route.tcl,4_route,3_cts,CLOCK_TREE_BUILT=1)

# The ECO runs in two passes: the first balances the cluster clock pins and
# buffers the far ports, and the second repairs timing on their extracted
# wires (flow/common/eco.tcl).
$(VEXEC_DIR)/5_eco.odb: $(VEXEC_DIR)/4_route.odb $(call stamps,flow/common/eco.tcl)
	$(call layout_run,vexec,../common/eco.tcl,5_eco,4_route,CLOCK_TREE_BUILT=1 \
	  STAGE_SPEF=$(VEXEC_DIR)/4_route.spef ECO_STEPS=balance)

$(VEXEC_DIR)/6_eco.odb: $(VEXEC_DIR)/5_eco.odb $(call stamps,flow/common/eco.tcl)
	$(call layout_run,vexec,../common/eco.tcl,6_eco,5_eco,CLOCK_TREE_BUILT=1 \
	  STAGE_SPEF=$(VEXEC_DIR)/5_eco.spef STAGE_NAME=6_eco ECO_STEPS=repair)

# Sign-off reads the last stage under the names of its configuration.
VEXEC_FINAL ?= 6_eco

$(VEXEC_DIR)/final.odb: $(VEXEC_DIR)/$(VEXEC_FINAL).odb
	cp $(VEXEC_DIR)/$(VEXEC_FINAL).def $(VEXEC_DIR)/final.def
	cp $(VEXEC_DIR)/$(VEXEC_FINAL).v $(VEXEC_DIR)/final.v
	cp $(VEXEC_DIR)/$(VEXEC_FINAL).spef $(VEXEC_DIR)/final.spef
	cp $(VEXEC_DIR)/$(VEXEC_FINAL).odb $@

# The cluster's GDS fills its four instances, and the stream buffer macros
# have no layout in the kit.
$(VEXEC_DIR)/final.gds: $(VEXEC_DIR)/final.odb $(LAYOUT_VIEWS_cluster)/cluster.gds \
    $(call stamps,flow/common/stream_gds.py)
	$(PYTHON) flow/common/stream_gds.py --def $(VEXEC_DIR)/final.def \
	  --platform $(PLATFORM_DIR) --lef $(PICTURE_LEFS_vexec) --gds $(LAYOUT_VIEWS_cluster)/cluster.gds \
	  --allow-empty 'fakeregfile_.*' -o $@ > $(VEXEC_DIR)/final_gds.log 2>&1 \
	  || (tail -20 $(VEXEC_DIR)/final_gds.log; false)

$(VEXEC_DIR)/vexec.png: $(VEXEC_DIR)/final.odb $(call stamps,flow/common/picture.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(VEXEC_DIR)/final.def \
	  PICTURE_LEFS="$(PICTURE_LEFS_vexec)" PICTURE_WIDTH=1600 PICTURE_CLOCK=1 PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/picture.tcl \
	  > $(VEXEC_DIR)/vexec_picture.log 2>&1

$(VEXEC_SOURCES): $(call stamps,flow/vexec/bumps.py flow/vexec/settings.tcl) $(VEXEC_DIR)/1_floorplan.odb
	$(PYTHON) flow/vexec/bumps.py --settings flow/vexec/settings.tcl \
	  --def $(VEXEC_DIR)/1_floorplan.def -o $@

.PHONY: layout-check-bumps layout-check-bumps-bad layout-vexec-paths
layout-check-bumps: $(VEXEC_SOURCES)
	$(PYTHON) flow/vexec/bumps.py --settings flow/vexec/settings.tcl \
	  --def $(VEXEC_DIR)/1_floorplan.def --check $(VEXEC_SOURCES)

# The check must fail on a list of two offset 50 um grids, one a rail.
layout-check-bumps-bad: $(VEXEC_DIR)/1_floorplan.odb
	! $(PYTHON) flow/vexec/bumps.py --settings flow/vexec/settings.tcl \
	  --def $(VEXEC_DIR)/1_floorplan.def --check tests/cases/check_floorplan/bad_power_sources.toml

layout-vexec-paths: $(VEXEC_DIR)/2_place.odb $(call stamps,flow/vexec/paths.tcl)
	$(call layout_run,vexec,paths.tcl,2_place_paths,2_place)

# ------------------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------------------
# Each stage writes its DEF and netlist beside its database, and make keeps
# them.
.SECONDARY:
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	@test -f $@

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def $(call stamps,flow/common/picture.tcl)
	$(call layout_picture,$(firstword $(subst /, ,$*)),$(notdir $*))

layout-pictures: $(CLUSTER_DIR)/1_floorplan.png $(CLUSTER_DIR)/2_place.png \
    $(wildcard $(CLUSTER_DIR)/3_cts.png $(CLUSTER_DIR)/4_route.png) \
    $(VEXEC_DIR)/1_floorplan.png $(VEXEC_DIR)/2_place.png

layout-check: layout-check-cluster layout-check-vexec

# Misses listed in signoff/pending are reported as open and do not fail.
layout-check-cluster: $(CLUSTER_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level cluster --def $(CLUSTER_DIR)/2_place.def \
	  --settings flow/cluster/settings.tcl --chains $(CLUSTER_DIR)/scan_chains.txt \
	  --pending signoff/pending

layout-check-vexec: $(VEXEC_DIR)/2_place.odb $(VEXEC_SOURCES)
	$(PYTHON) scripts/check_floorplan.py --level vexec --def $(VEXEC_DIR)/2_place.def \
	  --settings flow/vexec/settings.tcl --chains $(VEXEC_DIR)/scan_chains.txt \
	  --sources $(VEXEC_SOURCES) --lef $(LAYOUT_VIEWS_cluster)/cluster.lef --pending signoff/pending

# The check must fail on its bad case, which no pending list excuses.
layout-check-bad:
	! $(PYTHON) scripts/check_floorplan.py --level cluster \
	  --def tests/cases/check_floorplan/bad_cluster.def --settings flow/cluster/settings.tcl \
	  --chains tests/cases/check_floorplan/bad_chains.txt
