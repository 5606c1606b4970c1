SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := rnc_chip
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl
N_LANES ?=
FLOW_SDC ?= constraints/rnc_chip_flow.sdc
SDC_FILES := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))
CHECK_DB ?= $(BUILD)/3_place.odb

export TMPDIR := /tmp
export FLOW_SDC
export N_LANES

YOSYS := yosys -q -c
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth floorplan scan pdn place check-floorplan check-floorplan-test count clean ci \
  cts clock-report clock-report-test route eco finish gds signoff FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
pdn: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png $(BUILD)/reports/3_place_func.wns.rpt

# a stage reruns only when the content of its inputs changes: each stamp
# holds their hashes and is rewritten only when these differ.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a stage with its log and its run time.
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) flow/synth.tcl $(SETTINGS),N_LANES=$(N_LANES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,$(YOSYS) flow/synth.tcl)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/pads.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/scan: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/2_2_scan.odb: $(STAMPS)/scan
	$(call run,2_2_scan,$(OPENROAD) flow/scan.tcl)

$(STAMPS)/pdn: $(BUILD)/2_2_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(SETTINGS))

$(BUILD)/2_3_pdn.odb: $(STAMPS)/pdn
	$(call run,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/global_place: $(BUILD)/2_3_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/3_1_place_global.odb: $(STAMPS)/global_place
	$(call run,3_1_place_global,$(OPENROAD) flow/global_place.tcl)

$(STAMPS)/place: $(BUILD)/3_1_place_global.odb FORCE
	$(call stamp,$< flow/place.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run,3_place,$(OPENROAD) flow/place.tcl)

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/layout_image.py
	$(call run,3_place_image,klayout -zz -r flow/layout_image.py -rd layout=$(BUILD)/3_place.def -rd png=$@)

# setup at the slow corner in function
$(BUILD)/reports/3_place_func.wns.rpt: $(BUILD)/3_place.odb flow/timing.tcl
	$(call run,3_place_func,STAGE=3_place MODE=func $(OPENROAD) flow/timing.tcl)

# floorplan and scan targets of the placed design
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a placed copy with a turned macro and two pads
# swapped.
check-floorplan-test: $(BUILD)/3_place.odb
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	@if CHECK_DB=$(BUILD)/tests/floorplan_faults.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/floorplan_faults.log 2>&1; then \
	  cat $(BUILD)/tests/floorplan_faults.log; echo "check-floorplan passed a faulty floorplan"; exit 1; \
	else \
	  grep FAIL $(BUILD)/tests/floorplan_faults.log; echo "check-floorplan failed the faulty floorplan, as it must"; \
	fi

# synthesized size at every lane count
COUNT_LANES := 3 4 5

count: $(foreach n,$(COUNT_LANES),build/count/$(n)/1_synth_cells.txt)
	@{ printf "%-8s %12s %8s %8s %12s\n" N_LANES logic_cells flops macros area_um2; \
	  for n in $(COUNT_LANES); do \
	    awk -v n=$$n '{v[$$1] = $$2} END {printf "%-8s %12s %8s %8s %12s\n", n, v["logic_cells"], v["flops"], v["macros"], v["logic_area_um2"]}' \
	      build/count/$$n/1_synth_cells.txt; \
	  done; } | tee build/count/cells.txt

build/count/%/stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL) flow/synth.tcl $(SETTINGS); echo "N_LANES=$*"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/count/%/1_synth_cells.txt: build/count/%/stamp
	SYNTH_OUT=build/count/$* N_LANES=$* $(YOSYS) flow/synth.tcl 2>&1 | tee build/count/$*/synth.log

cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_func_slow.wns.rpt $(BUILD)/reports/4_cts_func_fast.wns.rpt

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

# propagated timing and the tree's figures in func, one corner a session
$(BUILD)/reports/4_cts_func_%.wns.rpt: $(BUILD)/4_cts.odb scripts/clock_report.tcl
	$(call run,4_cts_func_$*,CHECK_DB=$< MODE=func CORNER=$* CLOCK_REPORT_ONLY=1 $(OPENROAD) scripts/clock_report.tcl)

# clock insertion and skew in func, shift and capture at both corners
CLOCK_DB ?= $(BUILD)/4_cts.odb
CLOCK_CASES := func/slow func/fast shift/slow shift/fast capture/slow capture/fast

clock-report: $(CLOCK_DB)
	@mkdir -p $(BUILD)/tests
	@status=0; \
	for c in $(CLOCK_CASES); do \
	  BUILD_DIR=$(BUILD) CHECK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) MODE=$${c%/*} CORNER=$${c#*/} \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/tests/clock_report_$${c%/*}_$${c#*/}.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^[a-z]+ [a-z]+ held open: ' $(BUILD)/tests/clock_report_$${c%/*}_$${c#*/}.log; \
	done; \
	exit $$status

# the check must fail on the same tree held to a skew limit of 50 ps and an
# insertion limit of 1 ns, which it does not meet, on a copy with delay
# cells ahead of the tree that take every rising-edge clk pin past the
# falling edge, and on the registers behind the gates held open in shift
# when they must keep 5 ns of hold.
clock-report-test: $(CLOCK_DB)
	@mkdir -p $(BUILD)/tests
	@log=$(BUILD)/tests/clock_report_limits.log; \
	if BUILD_DIR=$(BUILD)/tests CHECK_DB=$(CLOCK_DB) MODE=func CORNER=slow CLOCK_INSERTION_LIMIT=1.0 CLOCK_SKEW_LIMIT=0.05 \
	    $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
	  cat $$log; echo "clock-report passed a tree beyond its limits"; exit 1; \
	elif grep -q '^FAIL func slow clk insertion: ' $$log && grep -q '^FAIL func slow clk skew: ' $$log; then \
	  grep FAIL $$log; echo "clock-report failed the tree beyond its limits, as it must"; \
	else \
	  cat $$log; echo "clock-report failed, but not on insertion and skew"; exit 1; \
	fi
	BUILD_DIR=$(BUILD) FAULT_DB=$(CLOCK_DB) $(OPENROAD) tests/cases/clock_faults.tcl | grep -v '^\[INFO'
	@log=$(BUILD)/tests/clock_report_late.log; \
	if BUILD_DIR=$(BUILD)/tests CHECK_DB=$(BUILD)/tests/clock_faults.odb MODE=func CORNER=slow \
	    $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
	  cat $$log; echo "clock-report passed rising-edge clk pins later than the falling edge"; exit 1; \
	elif grep -q '^FAIL func slow clk insertion: ' $$log; then \
	  grep FAIL $$log; echo "clock-report failed the rising-edge clk pins later than the falling edge, as it must"; \
	else \
	  tail -20 $$log; echo "clock-report failed, but not on insertion"; exit 1; \
	fi
	@log=$(BUILD)/tests/clock_report_gated.log; \
	if BUILD_DIR=$(BUILD)/tests CHECK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) MODE=shift CORNER=slow \
	    CLOCK_GATED_HOLD_MARGIN=5.0 $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
	  cat $$log; echo "clock-report passed gated registers short of a 5 ns hold margin"; exit 1; \
	elif grep -Eq '^FAIL shift slow gated_registers: [1-9][0-9]* registers, .*\(hold margin 5\.000\)$$' $$log; then \
	  grep FAIL $$log; echo "clock-report failed the gated registers short of their hold margin, as it must"; \
	else \
	  cat $$log; echo "clock-report failed, but not on the gated registers"; exit 1; \
	fi

CHECKS := $(BUILD)/checks

.PHONY: reset-sim reset-sim-test scan-sim scan-sim-test

# control outputs known from reset in func and bist mode, RTL in four states.
# RESET_SRC names another copy of the sources, such as revision 2's.
RESET_SRC ?= .

reset-sim:
	@mkdir -p $(CHECKS)
	cd $(RESET_SRC) && RESET_DIR=$(abspath $(CHECKS))/reset_sim bash scripts/reset_sim.sh 2>&1 \
	  | grep -v 'sorry: ifnone' | tee $(abspath $(CHECKS))/reset_sim.log

# the check must fail when the testbench leaves the fault pin undriven.
reset-sim-test:
	@mkdir -p $(CHECKS)
	@if (cd $(RESET_SRC) && RESET_DIR=$(abspath $(CHECKS))/reset_sim_undriven RESET_DEFINES=-DUNDRIVEN_FAULT \
	    bash scripts/reset_sim.sh) > $(CHECKS)/reset_sim_undriven.log 2>&1; then \
	  grep -v 'sorry: ifnone' $(CHECKS)/reset_sim_undriven.log; echo "reset-sim passed an undriven output"; exit 1; \
	elif grep -q '^RESET FAIL: [0-9]' $(CHECKS)/reset_sim_undriven.log && grep -q 'fault is z' $(CHECKS)/reset_sim_undriven.log; then \
	  grep -E '^(func|bist): [0-9]|^RESET' $(CHECKS)/reset_sim_undriven.log; echo "reset-sim failed the undriven output, as it must"; \
	else \
	  tail -20 $(CHECKS)/reset_sim_undriven.log; echo "reset-sim did not run"; exit 1; \
	fi

# shift through every chain of the placed netlist. The database is read as
# it stands: a check should not start the flow again.
SCAN_DB ?= $(BUILD)/3_place.odb

scan-sim:
	@test -f $(SCAN_DB) || { echo "scan-sim: $(SCAN_DB) missing, run make place first"; exit 1; }
	@mkdir -p $(CHECKS)
	SCAN_DB=$(SCAN_DB) bash scripts/scan_sim.sh 2>&1 | tee $(CHECKS)/scan_sim.log

# the check must fail when two expected bits of chain 5 are swapped, and on a
# netlist in which chain 3 bypasses one flop.
scan-sim-test: scan-sim
	@if SCAN_REUSE=1 SCAN_PLUSARGS=+swap_expected bash scripts/scan_sim.sh > $(CHECKS)/scan_sim_swapped.log 2>&1; then \
	  cat $(CHECKS)/scan_sim_swapped.log; echo "scan-sim passed a swapped stream"; exit 1; \
	elif grep -q '^SCAN FAIL: 1 of' $(CHECKS)/scan_sim_swapped.log; then \
	  grep -E '^(expected|chain 5|SCAN)' $(CHECKS)/scan_sim_swapped.log; echo "scan-sim failed the swapped stream, as it must"; \
	else \
	  tail -20 $(CHECKS)/scan_sim_swapped.log; echo "scan-sim did not run"; exit 1; \
	fi
	@if SCAN_DB=$(SCAN_DB) SCAN_DIR=$(CHECKS)/scan_sim_bypass SCAN_FAULT_CHAIN=3 bash scripts/scan_sim.sh \
	    > $(CHECKS)/scan_sim_bypass.log 2>&1; then \
	  cat $(CHECKS)/scan_sim_bypass.log; echo "scan-sim passed a netlist with a bypassed flop"; exit 1; \
	elif grep -q '^SCAN FAIL: 1 of' $(CHECKS)/scan_sim_bypass.log; then \
	  grep -E '^(fault|chain 3|SCAN)' $(CHECKS)/scan_sim_bypass.log; echo "scan-sim failed the bypassed flop, as it must"; \
	else \
	  tail -20 $(CHECKS)/scan_sim_bypass.log; echo "scan-sim did not run"; exit 1; \
	fi

# later stages
.PHONY: sram-hold sram-hold-test check-utilization check-utilization-test check-chains check-chains-test

# min-delay slack at every SRAM input after the tree, func and bist at both
# corners, one session each
HOLD_DB ?= $(BUILD)/4_cts.odb
HOLD_CASES := func/slow func/fast bist/slow bist/fast

sram-hold: $(HOLD_DB)
	@mkdir -p $(CHECKS)
	@status=0; \
	for c in $(HOLD_CASES); do \
	  log=$(CHECKS)/sram_hold_$${c%/*}_$${c#*/}.log; \
	  CHECK_DB=$(HOLD_DB) $(if $(HOLD_SPEF),SPEF=$(HOLD_SPEF)) MODE=$${c%/*} CORNER=$${c#*/} $(OPENROAD) scripts/sram_hold_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) sram_hold' $$log || { tail -5 $$log; echo "sram-hold $$c did not run"; status=1; }; \
	done; \
	exit $$status

# the report must fail on the tree with the delay cells ahead of the SRAM
# inputs taken out, and on the placed design before the tree. Its reports
# then go to $(BUILD)/tests.
sram-hold-test: $(BUILD)/4_cts.odb $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) tests/cases/sram_hold_faults.tcl
	@for db in $(BUILD)/tests/sram_hold_faults.odb $(BUILD)/3_place.odb; do \
	  log=$(BUILD)/tests/sram_hold_$$(basename $$db .odb).log; \
	  if BUILD_DIR=$(BUILD)/tests CHECK_DB=$$db MODE=func CORNER=slow $(OPENROAD) scripts/sram_hold_report.tcl > $$log 2>&1; then \
	    cat $$log; echo "sram-hold passed $$db"; exit 1; \
	  elif grep -Eq '^FAIL sram_hold func slow: .*, [1-9][0-9]* negative' $$log; then \
	    grep -E '^(FAIL|u_core)' $$log; echo "sram-hold failed $$db, as it must"; \
	  else \
	    tail -20 $$log; echo "sram-hold did not run on $$db"; exit 1; \
	  fi; \
	done

# starting utilization, on the placed design
check-utilization: $(BUILD)/3_place.odb
	CHECK_ITEMS=utilization CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a placed copy whose core is sized for 60% in place
# of 52%.
check-utilization-test: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) tests/cases/utilization_faults.tcl
	@if CHECK_ITEMS=utilization CHECK_DB=$(BUILD)/tests/utilization_faults.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/utilization_faults.log 2>&1; then \
	  cat $(BUILD)/tests/utilization_faults.log; echo "check-utilization passed a core sized for 60%"; exit 1; \
	elif grep -q '^FAIL utilization:' $(BUILD)/tests/utilization_faults.log; then \
	  grep '^FAIL' $(BUILD)/tests/utilization_faults.log; echo "check-utilization failed the small core, as it must"; \
	else \
	  tail -20 $(BUILD)/tests/utilization_faults.log; echo "check-utilization did not run"; exit 1; \
	fi

# chain balance and ends, on the last database of the flow
CHAIN_DB ?= $(BUILD)/4_cts.odb

check-chains: $(CHAIN_DB)
	CHECK_ITEMS=chains CHECK_DB=$(CHAIN_DB) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy in which 60 flops of chain 2 are moved into
# chain 5.
check-chains-test: $(CHAIN_DB)
	@mkdir -p $(BUILD)/tests
	FAULT_DB=$(CHAIN_DB) $(OPENROAD) tests/cases/chain_faults.tcl
	@if CHECK_ITEMS=chains CHECK_DB=$(BUILD)/tests/chain_faults.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/chain_faults.log 2>&1; then \
	  cat $(BUILD)/tests/chain_faults.log; echo "check-chains passed unbalanced chains"; exit 1; \
	elif grep -q '^FAIL scan_chains: lengths' $(BUILD)/tests/chain_faults.log; then \
	  grep '^FAIL' $(BUILD)/tests/chain_faults.log; echo "check-chains failed the unbalanced chains, as it must"; \
	else \
	  tail -20 $(BUILD)/tests/chain_faults.log; echo "check-chains did not run"; exit 1; \
	fi

.PHONY: check-capture check-capture-test

# every read data bit of every macro to exactly one capture register through
# buffers only, on the final database
CAPTURE_DB ?= $(BUILD)/6_final.odb

check-capture: $(CAPTURE_DB)
	BUILD_DIR=$(BUILD) CHECK_DB=$(CAPTURE_DB) $(OPENROAD) scripts/check_capture.tcl

# the check must fail on a copy with a mux between A_DOUT[5] of one lane
# macro and its register, and a second flop on B_DOUT[9] of the lattice
# macro.
check-capture-test: $(CAPTURE_DB)
	@mkdir -p $(BUILD)/tests
	BUILD_DIR=$(BUILD) FAULT_DB=$(CAPTURE_DB) $(OPENROAD) tests/cases/capture_faults.tcl
	@if BUILD_DIR=$(BUILD) CHECK_DB=$(BUILD)/tests/capture_faults.odb $(OPENROAD) scripts/check_capture.tcl \
	    > $(BUILD)/tests/capture_faults.log 2>&1; then \
	  cat $(BUILD)/tests/capture_faults.log; echo "check-capture passed a mux and a second flop on the read data"; exit 1; \
	elif grep -q '^FAIL capture_registers: 2 of ' $(BUILD)/tests/capture_faults.log && \
	    grep -q '^  A_DOUT\[5\]: reaches sg13g2_mux2_1 ' $(BUILD)/tests/capture_faults.log && \
	    grep -q '^  B_DOUT\[9\]: reaches 2 registers' $(BUILD)/tests/capture_faults.log; then \
	  grep -E '^(FAIL|  )' $(BUILD)/tests/capture_faults.log; echo "check-capture failed the mux and the second flop, as it must"; \
	else \
	  tail -20 $(BUILD)/tests/capture_faults.log; echo "check-capture did not run"; exit 1; \
	fi

.PHONY: test-power test-power-test

# power and static drop per rail in bist and shift, on the final database
# with the typical extraction of sign-off where it exists. The activity of
# the bench's bist run and of the shift through every chain is simulated on
# the final netlist.
POWER_DB ?= $(BUILD)/6_final.odb
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_SPEF ?= $(firstword $(wildcard $(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef) $(BUILD)/6_final.spef)
POWER_DIR ?= $(CHECKS)/test_power

test-power:
	@mkdir -p $(CHECKS)
	BUILD_DIR=$(BUILD) POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) \
	  bash scripts/test_power.sh 2>&1 | tee $(CHECKS)/test_power.log

# the check must fail on a copy of the database whose VDD is fed at one of
# its eight pads, and on bist read with the activity of the shift.
test-power-test: test-power
	@mkdir -p $(BUILD)/tests/power_pads
	BUILD_DIR=$(BUILD) FAULT_DB=$(POWER_DB) $(OPENROAD) tests/cases/power_pad_faults.tcl
	@cp $(POWER_DIR)/bist/instances.tsv $(POWER_DIR)/bist/power.txt $(BUILD)/tests/power_pads/
	@log=$(BUILD)/tests/power_pads.log; \
	if BUILD_DIR=$(BUILD) POWER_STEP=ir MODE=bist CHECK_DB=$(BUILD)/tests/power_pad_faults.odb POWER_DIR=$(BUILD)/tests/power_pads \
	    $(OPENROAD) scripts/test_power.tcl > $$log 2>&1; then \
	  cat $$log; echo "test-power passed VDD fed at one pad"; exit 1; \
	elif grep -q '^FAIL bist VDD: .*, fed at 1 of 8 pads (' $$log && grep -q '^PASS bist VSS: ' $$log; then \
	  grep -E '^(PASS|FAIL) ' $$log; echo "test-power failed VDD fed at one pad, as it must"; \
	else \
	  tail -20 $$log; echo "test-power did not run on the faulty pads"; exit 1; \
	fi
	@log=$(BUILD)/tests/power_activity.log; \
	if BUILD_DIR=$(BUILD) POWER_STEP=power MODE=bist CHECK_DB=$(POWER_DB) SPEF=$(POWER_SPEF) \
	    POWER_VCD=$(POWER_DIR)/shift/shift.vcd POWER_SCOPE=power_top/bench/dut POWER_DIR=$(BUILD)/tests/power_activity \
	    $(OPENROAD) scripts/test_power.tcl > $$log 2>&1; then \
	  grep -E '^(PASS|FAIL) |power:' $$log; echo "test-power passed bist with the activity of the shift"; exit 1; \
	elif grep -q '^FAIL bist activity: .*, clk 40\.[0-9]* ns against 8\.680 ns' $$log; then \
	  grep '^FAIL' $$log; echo "test-power failed bist with the activity of the shift, as it must"; \
	else \
	  tail -20 $$log; echo "test-power did not run on the activity of the shift"; exit 1; \
	fi

# routing
route: $(BUILD)/5_2_route.odb

$(STAMPS)/global_route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(STAMPS)/detail_route: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route
	$(call run,5_2_route,$(OPENROAD) flow/detail_route.tcl)

# eco on the extracted routes: extraction, repair and routing of what
# changed, then extraction again, in rounds until the extraction shows no
# miss (flow/eco_rounds.sh). Each extraction runs in its own session.
ECO_ROUNDS := 3

eco: $(BUILD)/5_3_eco.odb

$(STAMPS)/eco: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$< flow/eco_rounds.sh flow/eco.tcl flow/extract.tcl flow/eco_report.tcl flow/corner_spef.tcl $(SETTINGS) $(SDC_FILES),ECO_ROUNDS=$(ECO_ROUNDS))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	flow/eco_rounds.sh $(BUILD) $(LOGS) $(ECO_ROUNDS)

# fill and the final views
finish: $(BUILD)/6_final.odb

$(STAMPS)/finish: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(SETTINGS))

$(BUILD)/6_final.odb: $(STAMPS)/finish
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

# layout: the DEF streamed with the cells' layouts, then the seal ring and fill
gds: $(BUILD)/6_final.gds

$(STAMPS)/gds: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def flow/stream.py flow/seal_fill.py)

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(call run,6_1_stream,klayout -zz -r flow/stream.py -rd in_def=$(BUILD)/6_final.def -rd out_gds=$(BUILD)/6_1_merged.gds)
	$(call run,6_2_seal_fill,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/seal_fill.py -rd in_gds=$(BUILD)/6_1_merged.gds -rd out_gds=$@ -rd threads=4)

# pad list of the integration notes, from the lead table, the pad ring and
# the mode constraints
.PHONY: pad-table pad-table-check

pad-table:
	tclsh scripts/pad_table.tcl doc/pad_list.rst

# the committed table must be what the generator gives
pad-table-check:
	@mkdir -p build
	tclsh scripts/pad_table.tcl build/pad_list.rst
	@diff -u doc/pad_list.rst build/pad_list.rst || { echo "doc/pad_list.rst is out of date, run make pad-table"; exit 1; }

# hand-off views
# The views are written from the final database, its GDS and netlists and
# the parasitics that sign-off extracted and timed, all read as they stand:
# the target starts neither the flow nor sign-off.
.PHONY: views views-check

VIEWS := $(BUILD)/views
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func bist capture shift
MODEL_MODES := func bist
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v \
  $(foreach c,$(VIEW_CORNERS),$(DESIGN)_$(c).spef) \
  $(foreach m,$(VIEW_MODES),$(DESIGN)_$(m).sdc) \
  $(foreach m,$(MODEL_MODES),$(foreach c,$(VIEW_CORNERS),$(DESIGN)_$(m)_$(c).lib))
VIEW_SESSIONS := lef $(addprefix sdc/,$(VIEW_MODES)) \
  $(foreach m,$(MODEL_MODES),$(addprefix liberty/$(m)/,$(VIEW_CORNERS)))
CHECK_SESSIONS := $(addprefix timing/func/,$(VIEW_CORNERS)) \
  $(addsuffix /$(firstword $(VIEW_CORNERS)),$(addprefix timing/,$(filter-out func,$(VIEW_MODES)))) supplies liberty

# each view read back by the tool that uses it, with a line for each read
# and one for each view
define views_check
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/7_views_check_*.log
	@for session in $(CHECK_SESSIONS); do \
	  IFS=/ read check mode corner <<< "$$session"; \
	  name=7_views_check_$$(tr / _ <<< "$$session"); \
	  start=$$(date +%s); \
	  BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) CHECK=$$check MODE=$$mode CORNER=$$corner \
	    MODEL_MODES="$(MODEL_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)" \
	    sta -no_init -no_splash -threads 4 -exit flow/views_check.tcl > $(LOGS)/$$name.log 2>&1 || \
	    echo "FAIL $$name: the session stopped, see $(LOGS)/$$name.log" >> $(LOGS)/$$name.log; \
	  grep -E '^(PASS|FAIL) ' $(LOGS)/$$name.log; \
	  echo "$$name $$(( $$(date +%s) - start )) s" > $(LOGS)/$$name.time; \
	done
	@start=$$(date +%s); \
	klayout -zz -r flow/views_check.py -rd views=$(VIEWS) > $(LOGS)/7_views_check_layout.log 2>&1 || \
	  echo "FAIL 7_views_check_layout: the session stopped, see $(LOGS)/7_views_check_layout.log" >> $(LOGS)/7_views_check_layout.log; \
	grep -E '^(PASS|FAIL) ' $(LOGS)/7_views_check_layout.log; \
	echo "7_views_check_layout $$(( $$(date +%s) - start )) s" > $(LOGS)/7_views_check_layout.time
	@failed=0; \
	for f in $(VIEW_FILES); do \
	  if [ ! -s $(VIEWS)/$$f ]; then \
	    echo "FAIL $$f: missing or empty"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL $$f:" $(LOGS)/7_views_check_*.log; then \
	    echo "FAIL $$f: a read failed"; failed=$$((failed + 1)); \
	  elif ! grep -q "^PASS $$f:" $(LOGS)/7_views_check_*.log; then \
	    echo "FAIL $$f: not read back"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$f: $$(du -hL $(VIEWS)/$$f | cut -f1), read back $$(grep -h "^PASS $$f:" $(LOGS)/7_views_check_*.log | wc -l) times"; \
	  fi; \
	done; \
	stopped=$$(grep -l '^FAIL 7_views_check' $(LOGS)/7_views_check_*.log | wc -l); \
	echo "views: $$(( $(words $(VIEW_FILES)) - failed )) of $(words $(VIEW_FILES)) read back, $$stopped sessions stopped, in $(VIEWS)"; \
	[ $$failed -eq 0 ] && [ $$stopped -eq 0 ]
endef

views:
	@for f in $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final_pg.v; do \
	  test -s $$f || { echo "views: $$f missing, run make gds first"; exit 1; }; \
	done
	@for c in $(VIEW_CORNERS); do \
	  test -s $(SIGNOFF_PARASITICS)/$$c.spef || { echo "views: $(SIGNOFF_PARASITICS)/$$c.spef missing, run signoff first"; exit 1; }; \
	  test $(SIGNOFF_PARASITICS)/$$c.spef -nt $(BUILD)/6_final.odb || \
	    { echo "views: $(SIGNOFF_PARASITICS)/$$c.spef is older than $(BUILD)/6_final.odb, run signoff again"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS) $(LOGS)
	@start=$$(date +%s); \
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds && \
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v && \
	cp $(BUILD)/6_final_pg.v $(VIEWS)/$(DESIGN)_pg.v && \
	for c in $(VIEW_CORNERS); do cp $(SIGNOFF_PARASITICS)/$$c.spef $(VIEWS)/$(DESIGN)_$$c.spef || exit 1; done && \
	echo "7_views_copy $$(( $$(date +%s) - start )) s" | tee $(LOGS)/7_views_copy.time
	@for session in $(VIEW_SESSIONS); do \
	  IFS=/ read view mode corner <<< "$$session"; \
	  name=7_views_$$(tr / _ <<< "$$session"); \
	  echo "$$name: $(OPENROAD) flow/views.tcl"; \
	  start=$$(date +%s); \
	  BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEW=$$view MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > $(LOGS)/$$name.log 2>&1 || { tail -20 $(LOGS)/$$name.log; echo "$$name failed"; exit 1; }; \
	  echo "$$name $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$$name.time; \
	done
	$(views_check)

views-check:
	$(views_check)

# the four surviving mutants of the sign-off draw, each patched into a copy
# of the RTL and run in lockstep with the design through every bench run
# from zeros and from all ones. About 8 minutes on 4 cores, so outside CI.
.PHONY: mutant-lockstep mutant-lockstep-test

MUTANTS_DIR := build/mutants
LOCKSTEP_MUTANTS := 12 103 108 16

mutant-lockstep:
	@mkdir -p $(MUTANTS_DIR)
	python3 scripts/mutant_lockstep.py --out $(MUTANTS_DIR) --jobs 4 $(LOCKSTEP_MUTANTS) 2>&1 | tee $(MUTANTS_DIR)/lockstep.log

# the comparison must fail on mutant 91, the lane 2 coefficient macro enable
# held low, which the spi run catches.
mutant-lockstep-test:
	@mkdir -p $(MUTANTS_DIR)
	@log=$(MUTANTS_DIR)/lockstep_test.log; \
	if python3 scripts/mutant_lockstep.py --out $(MUTANTS_DIR) --jobs 4 91 > $$log 2>&1; then \
	  cat $$log; echo "mutant-lockstep passed a mutant that the bench catches"; exit 1; \
	elif grep -q '^FAIL mutant 91: .* runs differ;' $$log; then \
	  grep -E '^(FAIL|  )' $$log | cut -c1-200; echo "mutant-lockstep failed mutant 91, as it must"; \
	else \
	  tail -20 $$log; echo "mutant-lockstep did not run"; exit 1; \
	fi

# the six survivors of a second draw (seed 2) on the revision 2.2 RTL are
# compared in the same way, which adds 10 to 25 minutes on 4 cores
LOCKSTEP_SEED2 := s2-11 s2-12 s2-14 s2-91 s2-92 s2-108
LOCKSTEP_MUTANTS += $(LOCKSTEP_SEED2)

# TopMetal2 space beside a wide line (TM2.bR), which the kit's deck leaves
# among its recommended rules, on any GDS; the sign-off of rnc_chip and
# rnc_chip_rev2 runs the same deck as its own (scripts/tm2_wide_space.drc)
.PHONY: tm2-space tm2-space-test

tm2-space:
	@test -n "$(GDS)" || { echo "tm2-space: give the layout, as in make tm2-space GDS=$(BUILD)/6_final.gds"; exit 1; }
	bash scripts/tm2_space.sh $(GDS) build/tm2_space/$(notdir $(patsubst %/,%,$(dir $(GDS))))

# each case of tests/cases/tm2_space_cases.py must give its count of
# markers, and an empty report must fail
tm2-space-test:
	@rm -rf build/tm2_space/tests && mkdir -p build/tm2_space/tests
	klayout -b -r tests/cases/tm2_space_cases.py -rd out=build/tm2_space/tests
	@while read -r name expected text; do \
	  log=build/tm2_space/tests/$$name.log; \
	  bash scripts/tm2_space.sh build/tm2_space/tests/$$name.gds build/tm2_space/tests/$$name > $$log 2>&1; status=$$?; \
	  if [ $$expected -eq 0 ]; then want="TM2 SPACE PASS: 0 markers"; ok=$$((status == 0)); \
	  else want="TM2 SPACE FAIL: $$expected marker"; ok=$$((status != 0)); fi; \
	  if [ $$ok -eq 1 ] && grep -q "^$$want" $$log; then \
	    echo "$$name: $$want, as it must ($$text)"; \
	  else \
	    cat $$log; echo "$$name: expected $$expected markers ($$text)"; exit 1; \
	  fi; \
	done < build/tm2_space/tests/tm2_space_cases.txt
	@: > build/tm2_space/tests/empty.lyrdb
	@if bash scripts/tm2_space.sh --report build/tm2_space/tests/empty.lyrdb > build/tm2_space/tests/empty.log 2>&1; then \
	  cat build/tm2_space/tests/empty.log; echo "tm2-space read an empty report"; exit 1; \
	elif grep -q '^TM2 SPACE FAIL: .* cannot be read' build/tm2_space/tests/empty.log; then \
	  echo "empty report: cannot be read, as it must"; \
	else \
	  cat build/tm2_space/tests/empty.log; echo "tm2-space did not run on an empty report"; exit 1; \
	fi

# the whole sign-off, from a clean checkout
signoff:
	bash scripts/signoff.sh

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD) build/count

FORCE:

include eco/rev2.mk

include derivative/rnc_chip_4lane.mk
