SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
RTL ?= $(sort $(wildcard rtl/*.v))
SLICE := $(BUILD)/lse_slice
TOP := $(BUILD)/lse_top
# the top's stages read the slice's views from this build
export SLICE_VIEWS ?= $(abspath $(SLICE))

YOSYS := yosys -q -c
OPENROAD := openroad -exit -no_splash

COMMON := flow/platform.tcl flow/common.tcl
SLICE_SETTINGS := flow/settings_lse_slice.tcl
TOP_SETTINGS := flow/settings_lse_top.tcl
SLICE_SDC := constraints/lse_slice.func.sdc constraints/lse_slice.shift.sdc
TOP_SDC := constraints/lse_top.func.sdc constraints/lse_top.shift.sdc

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice abstract-slice synth-top floorplan-top place-top cts-top route-top gds-top ci-flow clean-flow FORCE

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
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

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

$(SLICE)/floorplan.inputs: $(SLICE)/1_synth.v flow/floorplan.tcl flow/floorplan_lse_slice.tcl flow/pins_lse_slice.txt flow/scan.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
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

$(SLICE)/cts.inputs: $(SLICE)/3_place.odb flow/cts.tcl flow/stitch.tcl flow/root_delay.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/4_cts.odb: $(SLICE)/cts.inputs
	$(call run_openroad,lse_slice,flow/cts.tcl)

$(SLICE)/route.inputs: $(SLICE)/4_cts.odb flow/route.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/5_route.odb: $(SLICE)/route.inputs
	$(call run_openroad,lse_slice,flow/route.tcl)

# the last misses are repaired on the routed database
$(SLICE)/eco.inputs: $(SLICE)/5_route.odb flow/eco.tcl flow/vt_swap.tcl flow/trim_feeds.tcl flow/vt_apply.tcl flow/port_shift.tcl flow/flat_means.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/6_final.odb: $(SLICE)/eco.inputs
	$(call run_openroad,lse_slice,flow/eco.tcl)
	$(call run_openroad,lse_slice,flow/vt_apply.tcl)
# its netlist and parasitics, which the top's ECO stage times flat
$(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb ;
# The top's ECO stage hashes the parasitics without their *DATE line, so that a rerun
# of the slice's ECO that gives the same wires leaves the top's ECO as it is.
$(SLICE)/6_final.spef.sha1: $(SLICE)/6_final.spef
	@grep -v '^\*DATE ' $< | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE)/gds.inputs: $(SLICE)/6_final.odb flow/gds.tcl flow/def_ends.py flow/platform.tcl $(SLICE_SETTINGS) FORCE
	$(inputs)
$(SLICE)/6_final.gds: $(SLICE)/gds.inputs
	DESIGN=lse_slice OUT=$(@D) tclsh flow/gds.tcl 2>&1 | tee $(@D)/gds.log

# Each corner's timing view is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
$(SLICE)/abstract.inputs: $(SLICE)/6_final.odb flow/abstract.tcl $(COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) FORCE
	$(inputs)
$(SLICE)/lse_slice.lef: $(SLICE)/abstract.inputs
	for corner in SS TT FF; do \
	    DESIGN=lse_slice OUT=$(@D) CORNER=$$corner STAGE=6_final $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log; \
	done

# top
$(TOP)/synth.inputs: $(RTL) flow/synth.tcl flow/platform.tcl $(TOP_SETTINGS) FORCE
	$(inputs)
$(TOP)/1_synth.v: $(TOP)/synth.inputs
	DESIGN=lse_top OUT=$(@D) RTL="$(RTL)" $(YOSYS) flow/synth.tcl -l $(@D)/synth.log
	cat $(@D)/synth_vt.txt

$(TOP)/floorplan.inputs: $(TOP)/1_synth.v $(SLICE)/lse_slice.lef $(wildcard $(SLICE)/lse_slice_*.lib) flow/floorplan.tcl flow/floorplan_lse_top.tcl flow/pins_lse_top.txt flow/scan.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs
	$(call run_openroad,lse_top,flow/floorplan.tcl)
	cat $(@D)/floorplan.txt

$(TOP)/pdn.inputs: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/pdn_lse_top.tcl flow/bumps.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/2_pdn.odb: $(TOP)/pdn.inputs
	$(call run_openroad,lse_top,flow/pdn.tcl)

$(TOP)/place.inputs: $(TOP)/2_pdn.odb flow/place.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(call run_openroad,lse_top,flow/place.tcl)
	cat $(@D)/3_place.size.txt

# The slices' clock pins are fed by chains that the latency of their views sets.
$(TOP)/cts.inputs: $(TOP)/3_place.odb $(SLICE)/lse_slice.lef $(wildcard $(SLICE)/lse_slice_*.latency) flow/cts.tcl flow/stitch.tcl flow/balance.tcl flow/clock_leaves.tcl flow/root_delay.tcl flow/sram_gates.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/4_cts.odb: $(TOP)/cts.inputs
	$(call run_openroad,lse_top,flow/cts.tcl)

$(TOP)/route.inputs: $(TOP)/4_cts.odb flow/route.tcl flow/port_hold.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/5_route.odb: $(TOP)/route.inputs
	$(call run_openroad,lse_top,flow/route.tcl)

# the last misses are repaired on the routed database
$(TOP)/eco.inputs: $(TOP)/5_route.odb $(SLICE)/6_final.v $(SLICE)/6_final.spef.sha1 flow/eco.tcl flow/port_hold.tcl flow/vt_swap.tcl flow/trim_feeds.tcl flow/vt_apply.tcl flow/port_shift.tcl flow/flat_means.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/6_eco.odb: $(TOP)/eco.inputs
	$(call run_openroad,lse_top,flow/eco.tcl)
	$(call run_openroad,lse_top,flow/vt_apply.tcl)
	for file in odb def v spef swaps timing.txt; do mv $(@D)/6_final.$$file $(@D)/6_eco.$$file; done

# surplus hold buffers off the paths that still miss setup, on the extracted wires
$(TOP)/trim.inputs: $(TOP)/6_eco.odb flow/trim.tcl flow/vt_swap.tcl flow/vt_apply.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(inputs)
$(TOP)/6_final.odb: $(TOP)/trim.inputs
	$(call run_openroad,lse_top,flow/trim.tcl)
	$(call run_openroad,lse_top,flow/vt_apply.tcl)

$(TOP)/gds.inputs: $(TOP)/6_final.odb $(SLICE)/6_final.gds flow/gds.tcl flow/def_ends.py flow/platform.tcl $(TOP_SETTINGS) FORCE
	$(inputs)
$(TOP)/6_final.gds: $(TOP)/gds.inputs
	DESIGN=lse_top OUT=$(@D) tclsh flow/gds.tcl 2>&1 | tee $(@D)/gds.log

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

$(SLICE)/6_final.png: $(SLICE)/6_final.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $(SLICE)/6_final.def $@

$(TOP)/6_final.png: $(TOP)/6_final.odb $(SLICE)/lse_slice.lef scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $(TOP)/6_final.def $@ $(SLICE)/lse_slice.lef

pictures: $(SLICE)/3_place.png $(TOP)/3_place.png
final-pictures: $(SLICE)/6_final.png $(TOP)/6_final.png

# own checks
check-floorplan: $(SLICE)/3_place.odb
	DESIGN=lse_slice ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a slice whose settings route above M6
check-floorplan-fails: $(SLICE)/3_place.odb
	if DESIGN=lse_slice ODB=$< SETTINGS=tests/cases/floorplan/slice_routes_m7.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "the floorplan check passed a slice routed on M7"; exit 1; \
	fi

# insertion delay and spread of both trees in each mode, and the slices' clock pins
clock-trees:
	DESIGN=lse_slice OUT=$(SLICE) $(OPENROAD) scripts/clock_trees.tcl > $(SLICE)/clock_trees.log 2>&1
	DESIGN=lse_top OUT=$(TOP) $(OPENROAD) scripts/clock_trees.tcl > $(TOP)/clock_trees.log 2>&1
	grep -h -e '^func ' -e '^shift ' -e '^pin ' $(SLICE)/clock_trees.log $(TOP)/clock_trees.log

# the pin order must name every port once
check-pin-order: $(SLICE)/3_place.odb
	DESIGN=lse_slice OUT=$(SLICE) ODB=$< PINS=flow/pins_lse_slice.txt $(OPENROAD) scripts/check_pin_order.tcl

check-pin-order-fails: $(SLICE)/3_place.odb
	if DESIGN=lse_slice OUT=$(SLICE) ODB=$< PINS=tests/cases/pins/slice_missing_bit.txt \
	    $(OPENROAD) scripts/check_pin_order.tcl; then \
	    echo "the pin order check passed a file without smp_data[38]"; exit 1; \
	fi

# functional sign-off groups of both levels
SIGNOFF_BENCH ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8
bench:
	signoff run signoff/lse_top.toml --only $(SIGNOFF_BENCH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lse_top.bench
	signoff run signoff/lse_slice.toml --only $(SIGNOFF_BENCH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lse_slice.bench

# early sign-off: the slice on its placed database, the top on its synthesized netlist
# The top's early run takes the slice's views from the routed slice when it exists,
# and otherwise, as in CI, from the placed one.
early-views: $(SLICE)/3_place.odb
	if [ -f $(SLICE)/6_final.odb ]; then \
	    $(MAKE) abstract-slice; \
	else \
	    for corner in SS TT FF; do \
	        DESIGN=lse_slice OUT=$(SLICE) CORNER=$$corner STAGE=3_place $(OPENROAD) flow/abstract.tcl > $(SLICE)/abstract_$$corner.log 2>&1 || exit 1; \
	    done; \
	fi

early: $(SLICE)/3_place.odb early-views $(TOP)/1_synth.v
	signoff run signoff/lse_slice.toml --early $(SLICE)/3_place.odb -j 4
	signoff run signoff/lse_top.toml --early $(TOP)/1_synth.v -j 4

ci: bench ci-flow check-floorplan check-floorplan-fails check-pin-order check-pin-order-fails early

.PHONY: pictures clock-trees check-floorplan check-floorplan-fails check-pin-order check-pin-order-fails bench early-views early ci

# own checks on the final layouts, each with a bad input that must fail
DFT := $(BUILD)/dft
PHYS := $(BUILD)/phys

vt-share:
	$(OPENROAD) scripts/vt_share.tcl

vt-share-fails:
	@mkdir -p $(PHYS)
	if SETTINGS=tests/cases/vt_share/limit_5pct.tcl $(OPENROAD) scripts/vt_share.tcl > $(PHYS)/vt_share_fails.log; then \
	    echo "the SLVT check passed a limit of 5%"; exit 1; \
	fi
	grep '^FAIL lse_slice ' $(PHYS)/vt_share_fails.log

utilization:
	$(OPENROAD) scripts/utilization.tcl

utilization-fails:
	@mkdir -p $(PHYS)
	if SETTINGS=tests/cases/utilization/channel_5um.tcl $(OPENROAD) scripts/utilization.tcl > $(PHYS)/utilization_fails.log; then \
	    echo "the utilization check passed a channel limit of 5 um"; exit 1; \
	fi
	grep '^FAIL lse_top channel ' $(PHYS)/utilization_fails.log

# the top's bump definition against its grid, its bump map and sign-off's sources
check-bumps: $(TOP)/2_pdn.odb
	tclsh scripts/bump_sources.tcl signoff/lse_top.toml
	ODB=$(TOP)/2_pdn.odb BUMPS=$(TOP)/bumps.txt $(OPENROAD) scripts/check_bumps.tcl

# run r11's sources, and a definition with the nets swapped
check-bumps-fails: $(TOP)/2_pdn.odb
	@mkdir -p $(PHYS)
	if tclsh scripts/bump_sources.tcl tests/cases/bumps/sources_r11.toml > $(PHYS)/bump_sources_fails.log; then \
	    echo "the source check passed run r11's sources"; exit 1; \
	fi
	grep -q 'differ from the bump definition' $(PHYS)/bump_sources_fails.log
	if ODB=$(TOP)/2_pdn.odb BUMPS=$(TOP)/bumps.txt SETTINGS=tests/cases/bumps/vss_first.tcl \
	    $(OPENROAD) scripts/check_bumps.tcl > $(PHYS)/check_bumps_fails.log; then \
	    echo "the bump check passed swapped nets"; exit 1; \
	fi
	grep -q '^FAIL bump source VSS' $(PHYS)/check_bumps_fails.log

# reads both levels' sign-off runs, whose power window is the closing burst
ir-placements:
	$(OPENROAD) scripts/ir_placements.tcl

ir-placements-fails:
	@mkdir -p $(PHYS)
	if SETTINGS=tests/cases/ir_placements/missing_slice.tcl $(OPENROAD) scripts/ir_placements.tcl > $(PHYS)/ir_placements_fails.log; then \
	    echo "the IR check passed a top without u_slice4"; exit 1; \
	fi
	grep '^FAIL lse_top: no slice instance u_slice4' $(PHYS)/ir_placements_fails.log

scan-shift:
	scripts/scan_shift.py --level lse_slice
	scripts/scan_shift.py --level lse_top

# a copy of the slice netlist with one chain link cut
scan-shift-fails:
	@mkdir -p $(DFT)
	if scripts/scan_shift.py --cut | tee $(DFT)/scan_shift_cut.txt; then \
	    echo "the scan shift check passed a netlist with a cut chain"; exit 1; \
	fi
	grep -q "^FAIL chain" $(DFT)/scan_shift_cut.txt

reset-x:
	scripts/reset_x.py --level lse_slice
	scripts/reset_x.py --level lse_top

# a copy of the slice netlist whose credit flop no reset reaches
reset-x-fails:
	@mkdir -p $(DFT)
	if scripts/reset_x.py --break | tee $(DFT)/reset_x_broken.txt; then \
	    echo "the reset check passed a netlist with an unreset flop"; exit 1; \
	fi
	grep -q "^FAIL smp_credit unknown" $(DFT)/reset_x_broken.txt

# memory BIST with one stuck bit on the final netlists of both levels
GATE_FAULT := $(BUILD)/gate_fault

bist-fault-gates:
	FAULT_OUT=$(GATE_FAULT) scripts/bist_fault_gates.py

# table SRAM 5's fault judged as if table SRAM 4 had failed
bist-fault-gates-fails:
	@mkdir -p $(GATE_FAULT)
	if FAULT_OUT=$(GATE_FAULT) scripts/bist_fault_gates.py --run table5 --expect-fail table4 | tee $(GATE_FAULT)/expect_table4.txt; then \
	    echo "the gate-level fault run passed table SRAM 5's fault as table SRAM 4's"; exit 1; \
	fi
	grep -q "BIST_TABLE_FAIL 00000020, expected 00000010 for table4" $(GATE_FAULT)/expect_table4.txt

.PHONY: bist-fault-gates bist-fault-gates-fails

# the clock gate bench outside sign-off, with the project's gate and memory models
GATE_BENCH := $(BUILD)/gate_bench
GATE_LIMITS := tests/cases/clock_gates.txt
GATE_RUN = $(GATE_BENCH)/obj/lse_gate_tb +test=workload +period_ns=0.88889

$(GATE_BENCH)/obj/lse_gate_tb: $(RTL) rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v tb/lse_tb.sv tb/lse_gate_tb.sv
	mkdir -p $(GATE_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(GATE_BENCH)/obj --top-module lse_gate_tb -o lse_gate_tb \
	    $^ > $(GATE_BENCH)/build.log 2>&1

gate-bench: $(GATE_BENCH)/obj/lse_gate_tb
	$(GATE_RUN) > $(GATE_BENCH)/workload.log
	grep -e '^gate ' -e '^clock gates:' $(GATE_BENCH)/workload.log
	grep -v -e '^- ' -e '^$$' $(GATE_BENCH)/workload.log | tail -n 1 | grep -qx 'BENCH PASS'

# a limit below a bank gate's share, a gate left out, and an entry for a ninth bank
gate-bench-fails: $(GATE_BENCH)/obj/lse_gate_tb
	sed 's/^\(u_slice\*\.u_bank\*\.u_sram\.u_gate  *\)[0-9.]*/\10.40/' $(GATE_LIMITS) > $(GATE_BENCH)/low.txt
	grep -q '^u_slice\*\.u_bank\*\.u_sram\.u_gate  *0.40 ' $(GATE_BENCH)/low.txt
	sed '/^u_export\.u_out_gate /d' $(GATE_LIMITS) > $(GATE_BENCH)/missing.txt
	! cmp -s $(GATE_LIMITS) $(GATE_BENCH)/missing.txt
	{ cat $(GATE_LIMITS); echo 'u_slice*.u_bank8.u_sram.u_gate 0.60 0.02'; } > $(GATE_BENCH)/extra.txt
	for limits in low missing extra; do \
	    $(GATE_RUN) +gate_limits=$(GATE_BENCH)/$$limits.txt > $(GATE_BENCH)/$$limits.log || true; \
	    grep -q '^BENCH FAIL' $(GATE_BENCH)/$$limits.log || { echo "the gate bench passed $$limits.txt"; exit 1; }; \
	done
	grep -m 1 'clock gate u_slice[0-3]\.u_bank[0-7]\.u_sram\.u_gate open in 0\.[0-9]* of the closing burst, above its limit 0\.42' $(GATE_BENCH)/low.log
	grep -m 1 'clock gate u_export\.u_out_gate (open share [0-9.]*) is not listed' $(GATE_BENCH)/missing.log
	grep -m 1 'entry u_slice\*\.u_bank8\.u_sram\.u_gate matches no clock gate' $(GATE_BENCH)/extra.log

.PHONY: gate-bench gate-bench-fails

# power by group and by unit of each level, from its sign-off run
POWER := $(BUILD)/power

power-units:
	mkdir -p $(POWER)
	for level in lse_slice lse_top; do \
	    $(PYTHON_EXE) scripts/power_units.py $(BUILD)/signoff/$$level > $(POWER)/$$level.rst || exit 1; \
	done
	cat $(POWER)/lse_slice.rst $(POWER)/lse_top.rst

# the slice's sign-off outputs with one line of the instance table cut short
power-units-fails:
	rm -rf $(POWER)/bad && mkdir -p $(POWER)/bad/lse_slice/power
	source=$$(realpath $(BUILD)/signoff/lse_slice); \
	for entry in report.json layout activity power/power.log $$(cd $$source && echo power/macro*.lib); do \
	    ln -s $$source/$$entry $(POWER)/bad/lse_slice/$$entry; \
	done
	sed '1000s/\t[^\t]*$$//' $(BUILD)/signoff/lse_slice/power/instances.tsv > $(POWER)/bad/lse_slice/power/instances.tsv
	if $(PYTHON_EXE) scripts/power_units.py $(POWER)/bad/lse_slice > $(POWER)/bad/lse_slice.rst 2> $(POWER)/bad/lse_slice.log; then \
	    echo "the power report passed an instance table with a line cut short"; exit 1; \
	fi
	grep 'instances.tsv line 1000: cannot parse' $(POWER)/bad/lse_slice.log

.PHONY: power-units power-units-fails

# flat timing across both levels, from each level's sign-off outputs, one session a
# mode and corner with the two corners of a mode side by side
FLAT := $(BUILD)/flat
FLAT_INPUTS := $(foreach level,lse_top lse_slice,$(addprefix $(BUILD)/signoff/$(level)/,layout/final.v parasitics/SS.spef parasitics/FF.spef))
FLAT_LEVELS := TOP_NETLIST=$(BUILD)/signoff/lse_top/layout/final.v SLICE_NETLIST=$(BUILD)/signoff/lse_slice/layout/final.v OUT=$(FLAT)
FLAT_STA := sta -no_init -threads 1 -exit scripts/flat_timing.tcl

flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/lse_top.func.sdc constraints/lse_top.shift.sdc
	mkdir -p $(FLAT)
	status=0; \
	for mode in func shift; do \
	    $(FLAT_LEVELS) MODE=$$mode CORNER=SS $(FLAT_STA) > $(FLAT)/$$mode.SS.log 2>&1 & slow=$$!; \
	    $(FLAT_LEVELS) MODE=$$mode CORNER=FF $(FLAT_STA) > $(FLAT)/$$mode.FF.log 2>&1 & fast=$$!; \
	    wait $$slow || status=1; \
	    wait $$fast || status=1; \
	done; \
	grep -h -e '^func ' -e '^shift ' -e '^flat_timing:' $(FLAT)/{func,shift}.{SS,FF}.log; \
	exit $$status

# a top netlist in which u_slice2 has another name
flat-timing-fails: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(FLAT)/renamed
	sed 's/ lse_slice u_slice2 (/ lse_slice u_slice9 (/' $(BUILD)/signoff/lse_top/layout/final.v > $(FLAT)/renamed/final.v
	grep -q ' lse_slice u_slice9 (' $(FLAT)/renamed/final.v
	if $(FLAT_LEVELS) TOP_NETLIST=$(FLAT)/renamed/final.v TOP_SPEF=$(BUILD)/signoff/lse_top/parasitics/FF.spef \
	    OUT=$(FLAT)/renamed MODE=func CORNER=FF $(FLAT_STA) > $(FLAT)/renamed/func.FF.log 2>&1; then \
	    echo "flat timing passed a top without u_slice2"; exit 1; \
	fi
	grep 'FAIL u_slice2 is not an instance of lse_slice' $(FLAT)/renamed/func.FF.log

# the flow's own slack at sign-off's ten worst endpoints of each mode, check and corner
COMPARE := $(BUILD)/compare
compare-timing:
	mkdir -p $(COMPARE)
	$(PYTHON_EXE) scripts/compare_endpoints.py requests $(BUILD)/signoff/lse_top > $(COMPARE)/endpoints.txt
	DESIGN=lse_top OUT=$(TOP) ENDPOINTS=$(COMPARE)/endpoints.txt $(OPENROAD) scripts/flow_endpoints.tcl > $(COMPARE)/flow.txt 2>&1
	$(PYTHON_EXE) scripts/compare_endpoints.py table $(BUILD)/signoff/lse_top $(COMPARE)/flow.txt > $(COMPARE)/lse_top.rst
	cat $(COMPARE)/lse_top.rst

.PHONY: compare-timing

# hand-off views of both levels from the final layouts, which the flow must have built
HANDOFF := $(BUILD)/handoff
HANDOFF_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_LIBS = $(shell printf 'source flow/platform.tcl\nputs [concat [kit_libs SS] [macro_libs]]\n' | tclsh)

# The views are written from the layout folder without a make rule on its files, so
# that asking for the views never restarts a stage. Every corner and every mode is
# written in a session of its own: with several corners loaded the fast view gets the
# slow clock-to-output, and a mode's port delays can't be unset once read.
define handoff_views
	for file in 6_final.odb 6_final.spef 6_final.gds; do \
	    test -s $(2)/$$file || { echo "no final layout: $(2)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(3)
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.spef $(3)/$(1).spef
	DESIGN=$(1) FROM=$(2) OUT=$(3) SLICE_VIEWS=$(HANDOFF)/lse_slice $(OPENROAD) scripts/handoff_layout.tcl > $(3)/layout.log 2>&1 || { tail $(3)/layout.log; exit 1; }
	for corner in SS TT FF; do \
	    DESIGN=$(1) FROM=$(2) OUT=$(3) SLICE_VIEWS=$(HANDOFF)/lse_slice CORNER=$$corner \
	        $(OPENROAD) scripts/handoff_liberty.tcl > $(3)/liberty_$$corner.log 2>&1 || { tail $(3)/liberty_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    DESIGN=$(1) FROM=$(2) OUT=$(3) SLICE_VIEWS=$(HANDOFF)/lse_slice MODE=$$mode \
	        $(OPENROAD) scripts/handoff_sdc.tcl > $(3)/sdc_$$mode.log 2>&1 || { tail $(3)/sdc_$$mode.log; exit 1; }; \
	done
endef

define check_views
	$(PYTHON_EXE) scripts/check_handoff.py --level $(1) --views $(2) --layout $(3)/6_final.def \
	    --settings flow/settings_$(1).tcl --rules $(HANDOFF_RULES) --liberty $(HANDOFF_LIBS) $(4)
endef

handoff-slice:
	$(call handoff_views,lse_slice,$(SLICE),$(HANDOFF)/lse_slice)

# the top is timed on the slice's views of the same hand-off
handoff-top: handoff-slice
	$(call handoff_views,lse_top,$(TOP),$(HANDOFF)/lse_top)

check-handoff:
	status=0; \
	$(call check_views,lse_slice,$(HANDOFF)/lse_slice,$(SLICE)) || status=1; \
	$(call check_views,lse_top,$(HANDOFF)/lse_top,$(TOP),$(HANDOFF)/lse_slice/lse_slice_SS.lib --bumps $(TOP)/bumps.txt) || status=1; \
	exit $$status

handoff: handoff-top
	$(MAKE) check-handoff

# the slice's views with the SS Liberty in place of the FF one
check-handoff-fails:
	rm -rf $(HANDOFF)/swapped && mkdir -p $(HANDOFF)/swapped
	for file in $(HANDOFF)/lse_slice/lse_slice*; do ln -s $$(realpath $$file) $(HANDOFF)/swapped/; done
	rm $(HANDOFF)/swapped/lse_slice_FF.lib
	sed 's/^library (lse_slice_SS)/library (lse_slice_FF)/' $(HANDOFF)/lse_slice/lse_slice_SS.lib > $(HANDOFF)/swapped/lse_slice_FF.lib
	if $(call check_views,lse_slice,$(HANDOFF)/swapped,$(SLICE)) > $(HANDOFF)/swapped/check.log; then \
	    echo "the hand-off check passed an FF view with the SS delays"; exit 1; \
	fi
	grep 'clock-to-output arcs are not slowest at SS and fastest at FF' $(HANDOFF)/swapped/check.log

# the top's static drop maps of both rails from its sign-off run, for a run record
DROP_RUN ?=
drop-maps:
	test -n "$(DROP_RUN)" || { echo "name the run of the layout, e.g. DROP_RUN=r17"; exit 1; }
	for net in VDD VSS; do \
	    $(PYTHON_EXE) scripts/drop_map.py $(BUILD)/signoff/lse_top/ir/$$net.voltage.csv --net $$net \
	        --volts $$(sed -n 's/^set ::so::volts "\(.*\)"$$/\1/p' $(BUILD)/signoff/lse_top/ir/$$net.tcl) \
	        --out runs/$(DROP_RUN)_top_$$net.png; \
	done

.PHONY: drop-maps

# pin and bump tables of the integration notes, from the final layouts
TOP_RUN ?=
SLICE_RUN ?=
TABLES_COMMAND = --command "make integration-tables TOP_RUN=$(TOP_RUN) SLICE_RUN=$(SLICE_RUN)"
integration-tables:
	test -n "$(TOP_RUN)" -a -n "$(SLICE_RUN)" || { echo "name the runs of the layouts, e.g. TOP_RUN=r11 SLICE_RUN=r08"; exit 1; }
	$(PYTHON_EXE) scripts/pin_tables.py pins $(TOP)/6_final.def doc/pins_lse_top.rst --level lse_top --run $(TOP_RUN) $(TABLES_COMMAND)
	$(PYTHON_EXE) scripts/pin_tables.py pins $(SLICE)/6_final.def doc/pins_lse_slice.rst --level lse_slice --run $(SLICE_RUN) $(TABLES_COMMAND)
	$(PYTHON_EXE) scripts/pin_tables.py bumps $(TOP)/bumps.txt doc/bumps_lse_top.rst --level lse_top --run $(TOP_RUN) $(TABLES_COMMAND)

.PHONY: handoff handoff-slice handoff-top check-handoff check-handoff-fails integration-tables

OWN_CHECKS := flat-timing scan-shift reset-x vt-share utilization ir-placements check-bumps bist-fault-gates gate-bench power-units
OWN_FAILS := $(addsuffix -fails,$(OWN_CHECKS))

# Both levels from the sources to GDS, then sign-off and the own checks. Every step
# runs whatever failed before it, and the target fails if any did. The top's
# synthesis, on one thread, runs beside the slice's layout, and the slice's sign-off
# beside the top's layout on the cores that detailed routing leaves.
SLICE_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 12
signoff:
	status=0; \
	mkdir -p $(TOP); \
	$(MAKE) synth-top > $(TOP)/synth_make.log 2>&1 & synth=$$!; \
	$(MAKE) gds-slice abstract-slice || { wait $$synth; exit 1; }; \
	wait $$synth || { tail -n 20 $(TOP)/synth_make.log; exit 1; }; \
	mkdir -p $(BUILD)/logs; \
	signoff run signoff/lse_slice.toml -j $(SLICE_SIGNOFF_JOBS) > $(BUILD)/logs/signoff_lse_slice.log 2>&1 & slice=$$!; \
	$(MAKE) gds-top || { wait $$slice; exit 1; }; \
	wait $$slice || status=1; \
	tail -n 3 $(BUILD)/logs/signoff_lse_slice.log; \
	signoff run signoff/lse_top.toml -j $(TOP_SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS) $(OWN_FAILS); do \
	    $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: flat-timing vt-share utilization ir-placements scan-shift reset-x check-bumps $(OWN_FAILS) signoff
