SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
RTL ?= $(sort $(wildcard rtl/*.v))
SLICE := $(BUILD)/lse_slice
TOP := $(BUILD)/lse_top

YOSYS := yosys -q -c
OPENROAD := openroad -exit -no_splash

COMMON := flow/platform.tcl flow/common.tcl
SLICE_SETTINGS := flow/settings_lse_slice.tcl
TOP_SETTINGS := flow/settings_lse_top.tcl
SLICE_SDC := constraints/lse_slice.func.sdc
TOP_SDC := constraints/lse_top.func.sdc

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice abstract-slice synth-top floorplan-top place-top ci-flow clean-flow FORCE

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_pdn.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/6_final.odb
gds-slice: $(SLICE)/6_final.gds
abstract-slice: $(SLICE)/lse_slice.lef
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb

# the slice through global placement, with its checks
ci-flow: place-slice

# Stages restart from content, not dates: each stage keeps a hash of its inputs and
# the file is rewritten only when the hash changes, so a fresh checkout rebuilds nothing.
define inputs
	@mkdir -p $(@D)
	@{ echo "$(RTL)"; sha1sum $(filter-out FORCE,$^); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	DESIGN=$(1) OUT=$(@D) $(OPENROAD) $(2) 2>&1 | tee $(@D)/$(basename $(notdir $(2))).log
endef

# slice
$(SLICE)/synth.inputs: $(RTL) flow/synth.tcl flow/platform.tcl $(SLICE_SETTINGS) FORCE
	$(inputs)
$(SLICE)/1_synth.v: $(SLICE)/synth.inputs
	DESIGN=lse_slice OUT=$(@D) RTL="$(RTL)" $(YOSYS) flow/synth.tcl -l $(@D)/synth.log
	cat $(@D)/synth_vt.txt

$(SLICE)/floorplan.inputs: $(SLICE)/1_synth.v flow/floorplan.tcl flow/floorplan_lse_slice.tcl flow/scan.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.inputs
	$(call run_openroad,lse_slice,flow/floorplan.tcl)
	cat $(@D)/floorplan.txt

$(SLICE)/pdn.inputs: $(SLICE)/2_floorplan.odb flow/pdn.tcl flow/pdn_lse_slice.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/2_pdn.odb: $(SLICE)/pdn.inputs
	$(call run_openroad,lse_slice,flow/pdn.tcl)

$(SLICE)/place.inputs: $(SLICE)/2_pdn.odb flow/place.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/3_place.odb: $(SLICE)/place.inputs
	$(call run_openroad,lse_slice,flow/place.tcl)
	cat $(@D)/3_place.size.txt

$(SLICE)/cts.inputs: $(SLICE)/3_place.odb flow/cts.tcl flow/stitch.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/4_cts.odb: $(SLICE)/cts.inputs
	$(call run_openroad,lse_slice,flow/cts.tcl)

$(SLICE)/route.inputs: $(SLICE)/4_cts.odb flow/route.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/6_final.odb: $(SLICE)/route.inputs
	$(call run_openroad,lse_slice,flow/route.tcl)

$(SLICE)/gds.inputs: $(SLICE)/6_final.odb flow/gds.tcl flow/platform.tcl $(SLICE_SETTINGS) FORCE
	$(inputs)
$(SLICE)/6_final.gds: $(SLICE)/gds.inputs
	DESIGN=lse_slice OUT=$(@D) tclsh flow/gds.tcl 2>&1 | tee $(@D)/gds.log

# Each corner's timing view is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output. The views come from
# the routed slice once it exists, and from the placed one before.
SLICE_ABSTRACT := $(if $(wildcard $(SLICE)/6_final.odb),6_final,3_place)
$(SLICE)/abstract.inputs: $(SLICE)/$(SLICE_ABSTRACT).odb flow/abstract.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/lse_slice.lef: $(SLICE)/abstract.inputs
	for corner in SS TT FF; do \
	    DESIGN=lse_slice OUT=$(@D) CORNER=$$corner STAGE=$(SLICE_ABSTRACT) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log; \
	done

# top
$(TOP)/synth.inputs: $(RTL) flow/synth.tcl flow/platform.tcl $(TOP_SETTINGS) FORCE
	$(inputs)
$(TOP)/1_synth.v: $(TOP)/synth.inputs
	DESIGN=lse_top OUT=$(@D) RTL="$(RTL)" $(YOSYS) flow/synth.tcl -l $(@D)/synth.log
	cat $(@D)/synth_vt.txt

$(TOP)/floorplan.inputs: $(TOP)/1_synth.v $(SLICE)/lse_slice.lef $(wildcard $(SLICE)/lse_slice_*.lib) flow/floorplan.tcl flow/floorplan_lse_top.tcl flow/scan.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs
	$(call run_openroad,lse_top,flow/floorplan.tcl)
	cat $(@D)/floorplan.txt

$(TOP)/pdn.inputs: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/pdn_lse_top.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/2_pdn.odb: $(TOP)/pdn.inputs
	$(call run_openroad,lse_top,flow/pdn.tcl)

$(TOP)/place.inputs: $(TOP)/2_pdn.odb flow/place.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(call run_openroad,lse_top,flow/place.tcl)
	cat $(@D)/3_place.size.txt

clean-flow:
	rm -rf $(SLICE) $(TOP)

# layout pictures for the run records
PYTHON_EXE ?= python3

$(SLICE)/3_place.png: $(SLICE)/3_place.odb scripts/layout_png.py
	echo "read_db $<; write_def $(basename $@).def" | $(OPENROAD) > /dev/null
	$(PYTHON_EXE) scripts/layout_png.py $(basename $@).def $@

$(TOP)/3_place.png: $(TOP)/3_place.odb $(SLICE)/lse_slice.lef scripts/layout_png.py
	echo "read_db $<; write_def $(basename $@).def" | $(OPENROAD) > /dev/null
	$(PYTHON_EXE) scripts/layout_png.py $(basename $@).def $@ $(SLICE)/lse_slice.lef

pictures: $(SLICE)/3_place.png $(TOP)/3_place.png

# own checks
check-floorplan: $(SLICE)/3_place.odb
	DESIGN=lse_slice ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a slice whose settings route above M6
check-floorplan-fails: $(SLICE)/3_place.odb
	if DESIGN=lse_slice ODB=$< SETTINGS=tests/cases/floorplan/slice_routes_m7.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "the floorplan check passed a slice routed on M7"; exit 1; \
	fi

# functional sign-off groups of both levels
SIGNOFF_BENCH ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 8
bench:
	signoff run signoff/lse_top.toml --only $(SIGNOFF_BENCH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lse_top.bench
	signoff run signoff/lse_slice.toml --only $(SIGNOFF_BENCH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lse_slice.bench

# early sign-off: the slice on its placed database, the top on its synthesized netlist
early: $(SLICE)/3_place.odb $(SLICE)/lse_slice.lef $(TOP)/1_synth.v
	signoff run signoff/lse_slice.toml --early $(SLICE)/3_place.odb -j 4
	signoff run signoff/lse_top.toml --early $(TOP)/1_synth.v -j 4

ci: bench ci-flow check-floorplan check-floorplan-fails early

.PHONY: pictures check-floorplan check-floorplan-fails bench early ci
