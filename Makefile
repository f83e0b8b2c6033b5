# Each stage depends on a stamp that holds the hashes of its inputs. A stamp is rewritten only when a hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.

SHELL := /bin/bash
ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PORT_CORES ?= 6
TOP_CORES ?= 6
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

.PHONY: ci flow-checks bench bench-port bench-top model port-place top-abstract top-synth top-place early floorplan-check pictures clean FORCE

# the test command: benches at both levels beside the partition flow and the early checks
ci:
	$(MAKE) -j 3 bench-port bench-top flow-checks SIGNOFF_CORES=4

flow-checks: floorplan-check early

# stamps
STAMP_port := designs/mcr_port.json $(PORT_RTL) constraints/mcr_port.sdc $(wildcard flow/mcr_port/*) flow/scan_stitch.tcl
STAMP_top_synth := $(TOP_RTL) constraints/mcr_top.sdc $(wildcard flow/mcr_top/*)

build/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# function
bench: bench-port bench-top

bench-port:
	signoff run signoff/mcr_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mcr_port.bench

bench-top:
	signoff run signoff/mcr_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mcr_top.bench

model:
	model/check.sh

# partition through global placement
port-place: $(PORT_OUT)/3_place.odb

$(PORT_OUT)/3_place.odb: build/stamps/port.sha
	rm -rf $(PORT_WORK)/results $(PORT_WORK)/logs $(PORT_WORK)/reports $(PORT_WORK)/objects
	$(ORFS) $(PORT_FLOW) place

# partition abstract for the top, one corner a session
TOP_ABSTRACT := $(TOP_WORK)/abstract

top-abstract: $(TOP_ABSTRACT)/mcr_port.lef

$(TOP_ABSTRACT)/mcr_port.lef: $(PORT_OUT)/3_place.odb flow/mcr_top/abstract.tcl
	rm -rf $(TOP_ABSTRACT)
	mkdir -p $(TOP_ABSTRACT)
	for corner in slow typical fast; do \
	  MCR_PORT_ODB=$(PORT_OUT)/3_place.odb MCR_CORNER=$$corner MCR_ABSTRACT=$(TOP_ABSTRACT) \
	    openroad -no_init -exit flow/mcr_top/abstract.tcl > $(TOP_WORK)/abstract_$$corner.log || exit 1; \
	done

# top synthesis on the abstract, with the partition as a black box
top-synth: $(TOP_OUT)/1_2_yosys.v

$(TOP_OUT)/1_2_yosys.v: build/stamps/top_synth.sha $(TOP_ABSTRACT)/mcr_port.lef
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	$(ORFS) $(TOP_FLOW) synth

# top through global placement and the repair after it
top-place: $(TOP_OUT)/3_place.odb

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/1_2_yosys.v
	$(ORFS) $(TOP_FLOW) place
	MCR_TOP_ODB=$@ openroad -no_init -exit scripts/check_floorplan_top.tcl

# constraints and taps before routing
early: port-place top-synth
	signoff run signoff/mcr_port.toml --early $(PORT_OUT)/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/mcr_top.toml --early $(TOP_OUT)/1_2_yosys.v -j $(SIGNOFF_CORES)

floorplan-check: port-place
	openroad -no_init -db $(PORT_OUT)/3_place.odb -exit scripts/check_floorplan.tcl

# layout pictures for the documents
pictures: port-place top-place
	@mkdir -p build/pictures
	LAYOUT_ODB=$(PORT_OUT)/3_place.odb LAYOUT_DUMP=build/pictures/mcr_port.txt openroad -no_init -exit scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/mcr_port.txt doc/images/mcr_port_placed.png
	LAYOUT_ODB=$(TOP_OUT)/3_place.odb LAYOUT_DUMP=build/pictures/mcr_top.txt openroad -no_init -exit scripts/layout_dump.tcl
	WIDTH=1600 HEIGHT=230 $${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/mcr_top.txt doc/images/mcr_top_placed.png

clean:
	rm -rf build/flow build/signoff build/stamps
