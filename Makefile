# Each stage depends on a stamp that holds the hashes of its inputs. A stamp is rewritten only when a hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.

SHELL := /bin/bash
ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PORT_CORES ?= 12
TOP_CORES ?= 8
TOP_ROUTE_CORES ?= 12
SIGNOFF_CORES ?= 8
# the flow's own makefile takes one target at a time
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME)

PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mcr_port.json"))["files"]))')
TOP_RTL := $(filter-out $(PORT_RTL), $(wildcard rtl/*.v)) rtl/mcr_reset_sync.v rtl/mcr_clock_gate.v
BENCH := tb/mcr_model.sv tb/mcr_tb.sv rtl/macros/fakeregfile_128x64.v

PORT_WORK := build/flow/mcr_port
PORT_OUT := $(PORT_WORK)/results/asap7/mcr_port/base
TOP_WORK := build/flow/mcr_top
TOP_OUT := $(TOP_WORK)/results/asap7/mcr_top/base

PORT_FLOW := DESIGN_CONFIG=$(ROOT)/flow/mcr_port/config.mk WORK_HOME=$(ROOT)/$(PORT_WORK) NUM_CORES=$(PORT_CORES)
TOP_FLOW := DESIGN_CONFIG=$(ROOT)/flow/mcr_top/config.mk WORK_HOME=$(ROOT)/$(TOP_WORK) NUM_CORES=$(TOP_CORES)

.PHONY: ci flow-checks bench bench-port bench-top model port-place port-route port-eco top-eco top-abstract top-synth top-place top-route views signoff checks check-flat check-cells check-ir check-scan check-reset early floorplan-check pictures ir-pictures clean FORCE

# the test command: benches at both levels beside the partition flow and the early checks
ci:
	$(MAKE) -j 3 bench-port bench-top flow-checks SIGNOFF_CORES=4

flow-checks: floorplan-check early

# stamps
STAMP_port := designs/mcr_port.json $(PORT_RTL) constraints/mcr_port.sdc flow/scan_stitch.tcl flow/tracks.tcl \
  $(addprefix flow/mcr_port/, config.mk pins.tcl macros.tcl pdn.tcl scan_swap.tcl fanout.tcl)
STAMP_port_route := flow/mcr_port/layout.mk flow/cts_pre.tcl flow/cts_post.tcl
STAMP_port_eco := flow/eco.tcl constraints/mcr_port.sdc
STAMP_top_synth := $(TOP_RTL) constraints/mcr_top.sdc flow/mcr_top/config.mk
STAMP_top_abstract := flow/views.tcl constraints/mcr_port.sdc
STAMP_top_place := flow/tracks.tcl flow/mcr_top/floorplan.tcl flow/mcr_top/pdn.tcl flow/mcr_top/bumps.tcl flow/mcr_port/scan_swap.tcl \
  flow/mcr_top/place_post.tcl flow/mcr_top/strip_supply.tcl \
  flow/scan_stitch.tcl
STAMP_top_route := flow/mcr_top/layout.mk flow/mcr_top/final_rc.tcl flow/mcr_top/cts_pre.tcl \
  flow/mcr_top/cts_post.tcl flow/mcr_top/clock_trunk.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/hold_swap.tcl \
  flow/hold_buffer.tcl scripts/liberty_set.sh

build/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# function
bench: bench-port bench-top

bench-port:
	signoff run signoff/mcr_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mcr_port.bench

bench-top:
	signoff run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mcr_top.bench

model:
	model/check.sh

# partition through global placement
port-place: $(PORT_OUT)/3_place.odb

# Only the base variant is emptied, so that the ECO's results and every other variant stay.
$(PORT_OUT)/3_place.odb: build/stamps/port.sha
	rm -rf $(foreach kind, results logs reports objects, $(PORT_WORK)/$(kind)/asap7/mcr_port/base)
	$(ORFS) $(PORT_FLOW) place

# partition clock tree, routing, fill and GDS
port-route: $(PORT_OUT)/6_final.gds

$(PORT_OUT)/6_final.gds: build/stamps/port_route.sha $(PORT_OUT)/3_place.odb
	rm -f $(PORT_OUT)/[456]_* $(PORT_WORK)/logs/asap7/mcr_port/base/[456]_*
	$(ORFS) $(PORT_FLOW) finish
	scripts/gds_dates.py $@

# ECO on the routed partition (flow/eco.tcl, which serves both levels): a session at SS (setup by sizing), one at FF
# (hold buffers, slew), then detailed routing of every net from its guides, fill, the flow's final report and GDS (run
# mcr_port-10). It is not yet part of make signoff.
PORT_ECO := $(PORT_WORK)/results/asap7/mcr_port/eco

port-eco: $(PORT_ECO)/6_final.gds

$(PORT_ECO)/6_final.gds: build/stamps/port_eco.sha $(PORT_OUT)/6_final.gds
	rm -rf $(foreach kind, results logs reports objects, $(PORT_WORK)/$(kind)/asap7/mcr_port/eco)
	mkdir -p $(PORT_ECO)
	cp $(PORT_OUT)/6_final.odb $(PORT_ECO)/6_0_base.odb
	cp $(PORT_OUT)/6_final.spef $(PORT_ECO)/6_0_base.spef
	for step in slow fast route; do \
	  $(ORFS) $(PORT_FLOW) FLOW_VARIANT=eco MCR_ECO_STEP=$$step run RUN_SCRIPT=$(ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$step || exit 1; \
	done
	cp $(PORT_ECO)/6_1_fill.sdc $(PORT_ECO)/6_final.sdc
	$(ORFS) $(PORT_FLOW) FLOW_VARIANT=eco SKIP_REPORT_METRICS=0 do-6_report do-gds
	scripts/gds_dates.py $@

# the same ECO on the routed top
# Only the wires of the nets on new, resized or moved cells are taken out; when the router stops on the kept wires,
# every wire is taken out and routed again from the guides.
TOP_ECO := $(TOP_WORK)/results/asap7/mcr_top/eco
STAMP_top_eco := flow/eco.tcl constraints/mcr_top.sdc

top-eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds: build/stamps/top_eco.sha $(TOP_OUT)/6_final.gds
	rm -rf $(foreach kind, results logs reports objects, $(TOP_WORK)/$(kind)/asap7/mcr_top/eco)
	mkdir -p $(TOP_ECO)
	cp $(TOP_OUT)/6_final.odb $(TOP_ECO)/6_0_base.odb
	cp $(TOP_OUT)/6_final.spef $(TOP_ECO)/6_0_base.spef
	for step in slow fast; do \
	  $(ORFS) $(TOP_FLOW) FLOW_VARIANT=eco MCR_ECO_STEP=$$step run RUN_SCRIPT=$(ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$step || exit 1; \
	done
	$(ORFS) $(TOP_FLOW) FLOW_VARIANT=eco MCR_ECO_STEP=route MCR_ECO_WIRES=touched run RUN_SCRIPT=$(ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route || \
	  $(ORFS) $(TOP_FLOW) FLOW_VARIANT=eco MCR_ECO_STEP=route MCR_ECO_WIRES=all run RUN_SCRIPT=$(ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_all
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(ORFS) $(TOP_FLOW) FLOW_VARIANT=eco SKIP_REPORT_METRICS=0 do-6_report do-gds
	scripts/gds_dates.py $@

# partition views for the top, one corner a session, from the routed partition and its extracted parasitics
# The views are written to a scratch folder, and each is moved in only when its content changed, so that the top is
# placed again only when a view changes, not whenever the partition's layout is written again.
TOP_ABSTRACT := $(TOP_WORK)/abstract
TOP_ABSTRACT_VIEWS := $(addprefix $(TOP_ABSTRACT)/mcr_port, .lef _slow.lib _typical.lib _fast.lib)

top-abstract: $(TOP_WORK)/abstract.done

$(TOP_WORK)/abstract.done: build/stamps/top_abstract.sha $(PORT_OUT)/6_final.gds
	rm -rf $(TOP_WORK)/abstract.new
	mkdir -p $(TOP_WORK)/abstract.new $(TOP_ABSTRACT)
	for corner in slow typical fast; do \
	  MCR_LEVEL=mcr_port MCR_VIEW_ODB=$(PORT_OUT)/6_final.odb MCR_VIEW_SPEF=$(PORT_OUT)/6_final.spef \
	    MCR_CORNER=$$corner MCR_VIEW_DIR=$(TOP_WORK)/abstract.new openroad -no_init -exit flow/views.tcl \
	    > $(TOP_WORK)/abstract_$$corner.log || exit 1; \
	done
	for file in $(notdir $(TOP_ABSTRACT_VIEWS)); do \
	  test -s $(TOP_WORK)/abstract.new/$$file || { echo "missing view $$file"; exit 1; }; \
	  cmp -s $(TOP_WORK)/abstract.new/$$file $(TOP_ABSTRACT)/$$file || cp $(TOP_WORK)/abstract.new/$$file $(TOP_ABSTRACT)/; \
	done
	touch $@

$(TOP_ABSTRACT_VIEWS): $(TOP_WORK)/abstract.done ;

# top synthesis on the abstract, with the partition as a black box
top-synth: $(TOP_OUT)/1_2_yosys.v

# The partition is a black box here, so synthesis does not wait for its views. The flow's own rule counts the slow
# view among Yosys's inputs by date, so top-place synthesizes again (under 2 minutes) when the views are newer.
$(TOP_OUT)/1_2_yosys.v: build/stamps/top_synth.sha
	rm -rf $(foreach kind, results logs reports objects, $(TOP_WORK)/$(kind)/asap7/mcr_top/base)
	$(ORFS) $(TOP_FLOW) $(ROOT)/$(TOP_OUT)/1_2_yosys.v

# top through global placement and the repair after it
top-place: $(TOP_OUT)/3_place.odb

$(TOP_OUT)/3_place.odb: build/stamps/top_place.sha $(TOP_OUT)/1_2_yosys.v $(TOP_ABSTRACT_VIEWS)
	rm -f $(TOP_OUT)/[23456]_* $(TOP_WORK)/logs/asap7/mcr_top/base/[23456]_*
	$(ORFS) $(TOP_FLOW) place
	MCR_TOP_ODB=$@ openroad -no_init -exit scripts/check_floorplan_top.tcl

# top clock tree, routing, fill and GDS
top-route: $(TOP_OUT)/6_final.gds

# On the routed database the trunk's two halves are evened at SS, and hold misses at FF are mended by moving cells to
# another flavour, which changes no wire (flow/hold_swap.tcl). An endpoint still under the target gets a buffer, and
# only its two nets are routed again (flow/hold_buffer.tcl). The GDS is then written again.
$(TOP_OUT)/6_final.gds: build/stamps/top_route.sha $(TOP_OUT)/3_place.odb
	rm -f $(TOP_OUT)/[456]_* $(TOP_WORK)/logs/asap7/mcr_top/base/[456]_*
	$(ORFS) $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) finish
	for step in balance fast slow apply; do \
	  $(ORFS) $(TOP_FLOW) MCR_SWAP_STEP=$$step run RUN_SCRIPT=$(ROOT)/flow/hold_swap.tcl RUN_LOG_NAME_STEM=6_hold_$$step \
	    || { rm -f $@; exit 1; }; \
	done
	for step in fast slow route; do \
	  $(ORFS) $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) MCR_BUFFER_STEP=$$step run RUN_SCRIPT=$(ROOT)/flow/hold_buffer.tcl \
	    RUN_LOG_NAME_STEM=6_hold_buffer_$$step || { rm -f $@; exit 1; }; \
	done
	$(ORFS) $(TOP_FLOW) do-gds || { rm -f $@; exit 1; }
	scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# hand-off views of both levels: GDS, LEF, Liberty a corner, netlists, SPEF and SDC a mode
# The views are taken from the routed layouts as they stand, so this never starts the flow. A stamp holds the hashes
# of each level's layout and of the scripts that read it.
VIEWS := build/views
VIEWS_WORK := build/views-work
VIEWS_SCRIPTS := flow/views.tcl scripts/views_build.sh scripts/views_netlist.tcl scripts/views_sdc.tcl \
  scripts/liberty_set.sh
VIEWS_mcr_port := $(addprefix $(PORT_OUT)/6_final., odb gds spef) constraints/mcr_port.sdc
VIEWS_mcr_top := $(addprefix $(TOP_OUT)/6_final., odb gds spef) constraints/mcr_top.sdc flow/mcr_top/final_rc.tcl
VIEWS_manifest := scripts/views_manifest.py
VIEWS_COMMITTED := $(foreach level, mcr_port mcr_top, \
  $(addprefix $(level)/$(level), .lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc))

views: $(VIEWS)/manifest.tsv
	scripts/views_check.py

$(VIEWS_WORK)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_$*) $(VIEWS_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/mcr_port/mcr_port.gds: $(VIEWS_WORK)/mcr_port.sha
	scripts/views_build.sh mcr_port

$(VIEWS)/mcr_top/mcr_top.gds: $(VIEWS_WORK)/mcr_top.sha $(VIEWS)/mcr_port/mcr_port.gds
	scripts/views_build.sh mcr_top

$(VIEWS)/manifest.tsv: $(VIEWS)/mcr_port/mcr_port.gds $(VIEWS)/mcr_top/mcr_top.gds $(VIEWS_WORK)/manifest.sha
	scripts/views_manifest.py mcr_port mcr_top

# the small views and the manifest go into the repository, where sign-off compares them with a fresh build
.PHONY: views-commit
views-commit: views
	for file in $(VIEWS_COMMITTED); do \
	  install -D -m 644 $(VIEWS)/$$file views/$$file || exit 1; \
	done
	cp $(VIEWS)/manifest.tsv views/manifest.tsv

# sign-off of both levels, then the project's own checks on the final layouts
CHECKS := build/checks

# The top's power takes each partition's from the partition's own sign-off report, which a run of the partition
# empties first, so the partition goes first: run beside it, the top read 0 mW for every partition. The own checks
# run beside the top's sign-off, whose drc takes longest. SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=

signoff: port-route top-route views
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/mcr_port.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/mcr_port || status=1; \
	$(MAKE) -k checks > build/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/mcr_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/mcr_top || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/checks.log; \
	exit $$status

checks: check-flat check-cells check-ir check-scan check-reset

check-flat: port-route top-route
	FLAT_TOP_NETLIST=$(TOP_OUT)/6_final.v FLAT_TOP_SPEF=$(TOP_OUT)/6_final.spef \
	  FLAT_PORT_NETLIST=$(PORT_OUT)/6_final.v FLAT_PORT_SPEF=$(PORT_OUT)/6_final.spef \
	  FLAT_OUT=$(CHECKS)/flat scripts/flat_timing.sh

check-cells: port-route top-route
	scripts/cell_report.sh mcr_port $(PORT_OUT)/6_final.odb $(CHECKS)/cells/mcr_port.txt
	scripts/cell_report.sh mcr_top $(TOP_OUT)/6_final.odb $(CHECKS)/cells/mcr_top.txt $(PORT_OUT)/6_final.odb

# The top takes each partition's power and drop from the partition's run, so the partition goes first even when its
# drop misses the limit.
check-ir: port-route top-route
	status=0; \
	scripts/ir_map.sh --out $(CHECKS)/ir --odb $(PORT_OUT)/6_final.odb --spef $(PORT_OUT)/6_final.spef mcr_port \
	  || status=$$?; \
	scripts/ir_map.sh --out $(CHECKS)/ir --odb $(TOP_OUT)/6_final.odb --spef $(TOP_OUT)/6_final.spef mcr_top \
	  || status=$$?; \
	exit $$status

check-scan: port-route top-route
	scripts/scan_shift.sh mcr_port $(PORT_OUT)/6_final.v
	scripts/scan_shift.sh mcr_top $(TOP_OUT)/6_final.v $(PORT_OUT)/6_final.v

check-reset: port-route top-route
	scripts/reset_xcheck.sh mcr_port $(PORT_OUT)/6_final.v
	scripts/reset_xcheck.sh mcr_top $(TOP_OUT)/6_final.v $(PORT_OUT)/6_final.v

# constraints and taps before routing
early: port-place top-synth
	signoff run signoff/mcr_port.toml --early $(PORT_OUT)/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/mcr_top.toml --early $(TOP_OUT)/1_2_yosys.v -j $(SIGNOFF_CORES)

floorplan-check: port-place
	openroad -no_init -db $(PORT_OUT)/3_place.odb -exit scripts/check_floorplan.tcl

# layout pictures of the routed levels for the documents
pictures: port-route top-route
	@mkdir -p build/pictures
	LAYOUT_ODB=$(PORT_OUT)/6_final.odb LAYOUT_DUMP=build/pictures/mcr_port.txt openroad -no_init -exit scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/mcr_port.txt doc/images/mcr_port_routed.png
	LAYOUT_ODB=$(TOP_OUT)/6_final.odb LAYOUT_DUMP=build/pictures/mcr_top.txt openroad -no_init -exit scripts/layout_dump.tcl
	WIDTH=1600 HEIGHT=230 $${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/mcr_top.txt doc/images/mcr_top_routed.png
	CONGESTION_ODB=$(TOP_OUT)/5_1_grt.odb CONGESTION_DUMP=build/pictures/mcr_top_congestion.txt \
	  openroad -no_init -exit scripts/congestion_dump.tcl
	$${PYTHON_EXE:-python3} scripts/congestion_picture.py build/pictures/mcr_top_congestion.txt \
	  doc/images/mcr_top_congestion.png --width 1600 --height 260 --label $(TOP_RUN)

# static IR maps of both levels from their last sign-off runs, on one colour scale for each level
IR_WORK := build/ir_pictures
IR_STAGE ?= after
PORT_RUN ?= mcr_port
TOP_RUN ?= mcr_top

ir-pictures:
	rm -rf $(IR_WORK)
	mkdir -p $(IR_WORK)
	for level in mcr_port mcr_top; do \
	  LAYOUT_ODB=build/signoff/$$level/layout/final.odb LAYOUT_DUMP=$(IR_WORK)/$$level.txt LAYOUT_SUPPLY_PINS=1 \
	    openroad -no_init -exit scripts/layout_dump.tcl > $(IR_WORK)/$$level.log || exit 1; \
	done
	$${PYTHON_EXE:-python3} scripts/ir_picture.py build/signoff/mcr_port/ir --supply 0.7 --scale 16 \
	  --label $(PORT_RUN) --layout $(IR_WORK)/mcr_port.txt --out doc/images/ir_mcr_port_$(IR_STAGE)
	$${PYTHON_EXE:-python3} scripts/ir_picture.py build/signoff/mcr_top/ir --supply 0.7 --scale 128 \
	  --label $(TOP_RUN) --layout $(IR_WORK)/mcr_top.txt --bumps M9 --width 1600 --out doc/images/ir_mcr_top_$(IR_STAGE)

clean:
	rm -rf build/flow build/signoff build/stamps
