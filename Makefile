# Meghna-SFD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 4
NUM_LANES ?=
BUILD_DIR ?= build$(if $(NUM_LANES),/lanes$(NUM_LANES))
export BUILD_DIR

# The platform bars these cells; its list also bars sg13g2_slgcp_1, which every clock gate instantiates
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPEN := flow/settings.tcl flow/open.tcl

# Run a stage when the hash of its inputs differs from the one that its last good run stored.
# $(1) stage, $(2) inputs, $(3) database it saves, $(4) command
define stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@{ echo "NUM_LANES=$(NUM_LANES) DONT_USE_CELLS=$(DONT_USE_CELLS)"; sha256sum $(2); } > $(BUILD_DIR)/$(1)/inputs.new
	@if cmp -s $(BUILD_DIR)/$(1)/inputs.new $(BUILD_DIR)/$(1)/inputs.sha256 && test -f $(3); then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	    rm $(BUILD_DIR)/$(1)/inputs.new; \
	else \
	    echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"; \
	    rm -f $(BUILD_DIR)/$(1)/inputs.sha256; \
	    ( $(4) ) > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	    mv $(BUILD_DIR)/$(1)/inputs.new $(BUILD_DIR)/$(1)/inputs.sha256; \
	    echo "$(1): done, $(3)"; \
	fi
endef

.PHONY: synth cells floorplan place check-floorplan check-floorplan-fault
.PHONY: stage-floorplan stage-scan stage-pdn stage-place stage-clone

# Synthesis
ORFS_DIR = $(abspath $(BUILD_DIR))/synth/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/ihp-sg13g2/meghna_sfd/base
synth:
	$(call stage,synth,$(RTL) $(SDC) flow/config.mk,$(BUILD_DIR)/synth/synth.odb, \
	    rm -rf $(ORFS_DIR) && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	        WORK_HOME=$(ORFS_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth/meghna_sfd.v && \
	    cp $(ORFS_RESULTS)/1_synth.odb $(BUILD_DIR)/synth/synth.odb)

# Cell count by module, without and with buffers
cells: synth
	python3 flow/count_cells.py $(BUILD_DIR)/synth/meghna_sfd.v | tee $(BUILD_DIR)/synth/cells.rpt

# Floorplan, scan replacement and power grid
floorplan: stage-pdn

stage-floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/synth/synth.odb flow/floorplan.tcl $(OPEN) $(SDC),$(BUILD_DIR)/floorplan/floorplan.odb, \
	    $(OPENROAD) flow/floorplan.tcl)

stage-scan: stage-floorplan
	$(call stage,scan,$(BUILD_DIR)/floorplan/floorplan.odb flow/scan.tcl $(OPEN) $(SDC),$(BUILD_DIR)/scan/scan.odb, \
	    $(OPENROAD) flow/scan.tcl)

stage-pdn: stage-scan
	$(call stage,pdn,$(BUILD_DIR)/scan/scan.odb flow/pdn.tcl $(OPEN) $(SDC),$(BUILD_DIR)/pdn/pdn.odb, \
	    $(OPENROAD) flow/pdn.tcl)

# Placement and register cloning
place: stage-clone

stage-place: stage-pdn
	$(call stage,place,$(BUILD_DIR)/pdn/pdn.odb flow/place.tcl $(OPEN) $(SDC),$(BUILD_DIR)/place/place.odb, \
	    $(OPENROAD) flow/place.tcl)

stage-clone: stage-place
	$(call stage,clone,$(BUILD_DIR)/place/place.odb flow/clone.tcl flow/groups.tcl flow/fanout.tcl flow/image.tcl $(OPEN) $(SDC),$(BUILD_DIR)/clone/clone.odb, \
	    $(OPENROAD) flow/clone.tcl && \
	    IMAGE_DATABASE=$(BUILD_DIR)/clone/clone.odb IMAGE_FILE=$(BUILD_DIR)/clone/placement.png \
	        QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) flow/image.tcl)

# Scan chains, clock trees, routing and the final views
.PHONY: stage-stitch stage-cts stage-grt stage-route stage-eco stage-settle stage-final stage-views layout

stage-stitch: stage-clone
	$(call stage,stitch,$(BUILD_DIR)/clone/clone.odb flow/stitch.tcl flow/fanout.tcl $(OPEN) $(SDC),$(BUILD_DIR)/stitch/stitch.odb, \
	    $(OPENROAD) flow/stitch.tcl)

stage-cts: stage-stitch
	$(call stage,cts,$(BUILD_DIR)/stitch/stitch.odb flow/cts.tcl flow/balance.tcl flow/fanout.tcl $(OPEN) $(SDC),$(BUILD_DIR)/cts/cts.odb, \
	    $(OPENROAD) flow/cts.tcl)

stage-grt: stage-cts
	$(call stage,grt,$(BUILD_DIR)/cts/cts.odb flow/grt.tcl $(OPEN) $(SDC),$(BUILD_DIR)/grt/grt.odb, \
	    $(OPENROAD) flow/grt.tcl)

stage-route: stage-grt
	$(call stage,route,$(BUILD_DIR)/grt/grt.odb flow/route.tcl $(OPEN),$(BUILD_DIR)/route/route.odb, \
	    $(OPENROAD) flow/route.tcl)

# Timing ECO on the routed design, from extracted parasitics: the clock tree in round 0, then the data paths in two
# rounds
stage-eco: stage-route
	$(call stage,eco,$(BUILD_DIR)/route/route.odb flow/extract.tcl flow/eco.tcl flow/skew.tcl flow/balance.tcl flow/fanout.tcl $(OPEN) $(SDC),$(BUILD_DIR)/eco/eco.odb, \
	    EXTRACT_DATABASE=$(BUILD_DIR)/route/route.odb EXTRACT_SPEF=$(BUILD_DIR)/eco/route $(OPENROAD) flow/extract.tcl && \
	    ECO_ROUND=0 ECO_INPUT=$(BUILD_DIR)/route/route.odb ECO_PARASITICS=$(BUILD_DIR)/eco/route \
	        ECO_OUTPUT=$(BUILD_DIR)/eco/round0.odb $(OPENROAD) flow/eco.tcl && \
	    EXTRACT_DATABASE=$(BUILD_DIR)/eco/round0.odb EXTRACT_SPEF=$(BUILD_DIR)/eco/round0 $(OPENROAD) flow/extract.tcl && \
	    ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/eco/round0.odb ECO_PARASITICS=$(BUILD_DIR)/eco/round0 \
	        ECO_OUTPUT=$(BUILD_DIR)/eco/round1.odb $(OPENROAD) flow/eco.tcl && \
	    EXTRACT_DATABASE=$(BUILD_DIR)/eco/round1.odb EXTRACT_SPEF=$(BUILD_DIR)/eco/round1 $(OPENROAD) flow/extract.tcl && \
	    ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/eco/round1.odb ECO_PARASITICS=$(BUILD_DIR)/eco/round1 \
	        ECO_OUTPUT=$(BUILD_DIR)/eco/eco.odb $(OPENROAD) flow/eco.tcl)

# Third ECO round, by cell sizing only, on a fresh extraction of the eco stage's output. The second round repairs
# the nets that it changes from placement estimates, and rerouting them can lose what it won. The round passes its
# input on unchanged when the extraction already meets the goal with no electrical violation; its reports carry
# round 3 in build/eco/.
stage-settle: stage-eco
	$(call stage,settle,$(BUILD_DIR)/eco/eco.odb flow/extract.tcl flow/eco.tcl flow/skew.tcl flow/balance.tcl flow/fanout.tcl $(OPEN) $(SDC),$(BUILD_DIR)/settle/settle.odb, \
	    EXTRACT_DATABASE=$(BUILD_DIR)/eco/eco.odb EXTRACT_SPEF=$(BUILD_DIR)/settle/eco $(OPENROAD) flow/extract.tcl && \
	    ECO_ROUND=3 ECO_INPUT=$(BUILD_DIR)/eco/eco.odb ECO_PARASITICS=$(BUILD_DIR)/settle/eco \
	        ECO_OUTPUT=$(BUILD_DIR)/settle/settle.odb $(OPENROAD) flow/eco.tcl)

# The AXI tree matched to the core tree's crossing registers on a fresh extraction of the settle stage's output
stage-match: stage-settle
	$(call stage,match,$(BUILD_DIR)/settle/settle.odb flow/extract.tcl flow/match.tcl flow/balance.tcl $(OPEN) $(SDC),$(BUILD_DIR)/match/match.odb, \
	    EXTRACT_DATABASE=$(BUILD_DIR)/settle/settle.odb EXTRACT_SPEF=$(BUILD_DIR)/match/settle $(OPENROAD) flow/extract.tcl && \
	    $(OPENROAD) flow/match.tcl)

# The GDS merges the routed DEF with the kit's cell and SRAM layouts. The technology file's LEF paths count
# from the DEF's folder, so it is written there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FINAL = $(BUILD_DIR)/final
stage-final: stage-match
	$(call stage,final,$(BUILD_DIR)/match/match.odb flow/extract.tcl flow/final.tcl $(OPEN) $(SDC),$(FINAL)/meghna_sfd.gds, \
	    $(OPENROAD) flow/final.tcl && \
	    $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	        --output $(FINAL)/klayout.lyt --reference-dir $(FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map \
	        --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	            $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef && \
	    GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=meghna_sfd -rd in_def=$(FINAL)/meghna_sfd.def \
	        -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds" \
	        -rd seal_file="" -rd out_file=$(FINAL)/meghna_sfd.gds -rd tech_file=$(FINAL)/klayout.lyt \
	        -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views: timing models for each corner in a session of its own, the abstract, the netlist, and the SDC with
# the clock arrivals of both corners, which the fast session writes
stage-views: stage-final
	$(call stage,views,$(FINAL)/meghna_sfd.odb flow/views.tcl flow/settings.tcl $(SDC),$(BUILD_DIR)/views/meghna_sfd_func.sdc, \
	    rm -f $(BUILD_DIR)/views/clock_arrival_*.txt $(BUILD_DIR)/views/*.sdc && \
	    VIEW_CORNER=slow $(OPENROAD) flow/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)

layout: stage-final stage-views

# Scan shift through every chain, on the final netlist unless SCAN_NETLIST names another
# (the stitch stage writes $(BUILD_DIR)/stitch/meghna_sfd.v for an early run)
.PHONY: scan-shift scan-shift-fault
SCAN_NETLIST ?= $(BUILD_DIR)/final/meghna_sfd.v
scan-shift: stage-final
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --work $(BUILD_DIR)/scan_shift/good --threads $(THREADS)

# The simulation must fail on a netlist with one scan enable tied low
scan-shift-fault: stage-final
	@mkdir -p $(BUILD_DIR)/scan_shift
	$(PYTHON) tests/faults/scan_enable_tied.py $(SCAN_NETLIST) $(BUILD_DIR)/scan_shift/scan_enable_tied.v
	@if $(PYTHON) scripts/scan_shift.py $(BUILD_DIR)/scan_shift/scan_enable_tied.v --work $(BUILD_DIR)/scan_shift/fault \
	        --threads $(THREADS) > $(BUILD_DIR)/scan_shift/fault.log 2>&1; then \
	    cat $(BUILD_DIR)/scan_shift/fault.log; echo "scan-shift-fault: FAILED, the tied scan enable passed"; exit 1; \
	fi
	@grep "scan_shift: chain 3 (" $(BUILD_DIR)/scan_shift/fault.log
	@grep "scan_shift: FAIL" $(BUILD_DIR)/scan_shift/fault.log
	@grep -q "FAIL.*wrong bits on chain 3$$" $(BUILD_DIR)/scan_shift/fault.log || \
	    { echo "scan-shift-fault: FAILED, the simulation did not reject chain 3 alone"; exit 1; }
	@echo "scan-shift-fault: PASS, the simulation rejects the tied scan enable"

.PHONY: four-state four-state-fault netlist-latency netlist-latency-fault
# Four-state reset simulation of the final netlist
four-state: stage-final
	$(PYTHON) scripts/four_state.py $(BUILD_DIR)/final/meghna_sfd.v --work $(BUILD_DIR)/four-state

# The simulation must fail on a netlist whose bvalid flop never leaves its power-up state
four-state-fault: stage-final
	@mkdir -p $(BUILD_DIR)/four-state-fault
	$(PYTHON) tests/faults/netlist_fault.py hold $(BUILD_DIR)/final/meghna_sfd.v $(BUILD_DIR)/four-state-fault/held.v
	@if $(PYTHON) scripts/four_state.py $(BUILD_DIR)/four-state-fault/held.v --work $(BUILD_DIR)/four-state-fault/work \
	        > $(BUILD_DIR)/four-state-fault/held.log 2>&1; then \
	    cat $(BUILD_DIR)/four-state-fault/held.log; echo "four-state-fault: FAILED, the held flop passed"; exit 1; \
	fi
	@tail -1 $(BUILD_DIR)/four-state-fault/held.log
	@grep -q "FAIL.*first UNKNOWN s_axil_bvalid" $(BUILD_DIR)/four-state-fault/held.log || \
	    { echo "four-state-fault: FAILED, the first unknown output is not s_axil_bvalid"; exit 1; }
	@echo "four-state-fault: PASS, the simulation rejects the held bvalid flop"

# Detection latency of the final netlist against the RTL, half of the hand-off's latency and fanout report
netlist-latency: stage-final
	$(PYTHON) scripts/netlist_latency.py $(BUILD_DIR)/final/meghna_sfd.v --out $(BUILD_DIR)/final/latency.rpt \
	    --work $(BUILD_DIR)/netlist-latency --threads $(THREADS)

# The latency check must fail on a netlist without the report arrival register
netlist-latency-fault: stage-final
	@mkdir -p $(BUILD_DIR)/netlist-latency-fault
	$(PYTHON) tests/faults/netlist_fault.py bypass $(BUILD_DIR)/final/meghna_sfd.v $(BUILD_DIR)/netlist-latency-fault/bypassed.v
	@if $(PYTHON) scripts/netlist_latency.py $(BUILD_DIR)/netlist-latency-fault/bypassed.v --tests fi_values \
	        --out $(BUILD_DIR)/netlist-latency-fault/latency.rpt --work $(BUILD_DIR)/netlist-latency-fault/work \
	        --threads $(THREADS) > $(BUILD_DIR)/netlist-latency-fault/bypassed.log 2>&1; then \
	    cat $(BUILD_DIR)/netlist-latency-fault/bypassed.log; echo "netlist-latency-fault: FAILED, the bypassed register passed"; exit 1; \
	fi
	@tail -1 $(BUILD_DIR)/netlist-latency-fault/bypassed.log
	@grep -q "FAIL, fi_values BENCH FAIL" $(BUILD_DIR)/netlist-latency-fault/bypassed.log || \
	    { echo "netlist-latency-fault: FAILED, the netlist run did not fail"; exit 1; }
	@echo "netlist-latency-fault: PASS, the check rejects the bypassed register"

# Register fanout, utilization and clock trees of the final database
.PHONY: fanout-report clock-report fanout-report-fault clock-report-fault
fanout-report: stage-final
	REPORT_DATABASE=$(FINAL)/meghna_sfd.odb $(OPENROAD) scripts/fanout_report.tcl | tee $(FINAL)/fanout.rpt

clock-report: stage-final
	REPORT_DATABASE=$(FINAL)/meghna_sfd.odb $(OPENROAD) scripts/clock_report.tcl | tee $(FINAL)/clock.rpt

# The fanout report must fail on a database with one clone merged back
fanout-report-fault: stage-clone
	@mkdir -p $(BUILD_DIR)/check
	CHECK_DATABASE=$(BUILD_DIR)/clone/clone.odb FAULT_DATABASE=$(BUILD_DIR)/check/merged.odb $(OPENROAD) tests/faults/merge_clone.tcl
	@if REPORT_DATABASE=$(BUILD_DIR)/check/merged.odb $(OPENROAD) scripts/fanout_report.tcl > $(BUILD_DIR)/check/merged.log 2>&1; then \
	    cat $(BUILD_DIR)/check/merged.log; echo "fanout-report-fault: FAILED, the merged clone passed"; exit 1; fi
	@grep "fanout: FAIL" $(BUILD_DIR)/check/merged.log
	@echo "fanout-report-fault: PASS, the report rejects the merged clone"

# The clock report must fail on the placed database, on a tree with one SRAM clock delayed and on the final
# database with one leaf of registers delayed
clock-report-fault: stage-final
	@mkdir -p $(BUILD_DIR)/check
	@if REPORT_DATABASE=$(BUILD_DIR)/clone/clone.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/check/no_tree.log 2>&1; then \
	    cat $(BUILD_DIR)/check/no_tree.log; echo "clock-report-fault: FAILED, the placed database passed"; exit 1; fi
	@grep "clocks: FAIL, no tree" $(BUILD_DIR)/check/no_tree.log
	CHECK_DATABASE=$(BUILD_DIR)/cts/cts.odb FAULT_DATABASE=$(BUILD_DIR)/check/sram_delayed.odb $(OPENROAD) tests/faults/delay_sram_clock.tcl
	@if REPORT_DATABASE=$(BUILD_DIR)/check/sram_delayed.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/check/sram_delayed.log 2>&1; then \
	    cat $(BUILD_DIR)/check/sram_delayed.log; echo "clock-report-fault: FAILED, the delayed SRAM clock passed"; exit 1; fi
	@grep "MISS SRAM clock of bank 2" $(BUILD_DIR)/check/sram_delayed.log
	CHECK_DATABASE=$(FINAL)/meghna_sfd.odb FAULT_DATABASE=$(BUILD_DIR)/check/leaf_delayed.odb $(OPENROAD) tests/faults/delay_register_clock.tcl
	@if REPORT_DATABASE=$(BUILD_DIR)/check/leaf_delayed.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/check/leaf_delayed.log 2>&1; then \
	    cat $(BUILD_DIR)/check/leaf_delayed.log; echo "clock-report-fault: FAILED, the delayed leaf passed"; exit 1; fi
	@grep "MISS clk register skew" $(BUILD_DIR)/check/leaf_delayed.log
	@echo "clock-report-fault: PASS, the report rejects the missing tree, the delayed SRAM clock and the delayed leaf"

# Hand-off readings: the pin table of the abstract (RUN names the run in the generated file), and the views read
# back under a small top at each corner, one session a corner
RUN ?= this build
.PHONY: pin-table read-views read-views-fault
pin-table: stage-views
	$(PYTHON) scripts/pin_table.py --build $(BUILD_DIR) --run "$(RUN)" --out doc/pins.rst

read-views: stage-views
	BUILD_DIR=$(BUILD_DIR) VIEW_CORNER=slow $(OPENROAD) scripts/read_views.tcl | tee $(BUILD_DIR)/views/read_slow.log
	BUILD_DIR=$(BUILD_DIR) VIEW_CORNER=fast $(OPENROAD) scripts/read_views.tcl | tee $(BUILD_DIR)/views/read_fast.log

# The reading must fail on the functional SDC and its common part as the checkout holds them, and on the hand-off
# SDC with a source of the sign-off helper
READ_FAULT = $(BUILD_DIR)/read_views_fault
read-views-fault: stage-views
	@mkdir -p $(READ_FAULT)/helper
	@if BUILD_DIR=$(BUILD_DIR) VIEW_CORNER=slow READ_VIEWS_DIR=$(READ_FAULT)/pair \
	        READ_VIEWS_SDC="constraints/meghna_sfd_func.sdc constraints/meghna_sfd_common.sdc" \
	        $(OPENROAD) scripts/read_views.tcl > $(READ_FAULT)/pair.log 2>&1; then \
	    cat $(READ_FAULT)/pair.log; echo "read-views-fault: FAILED, the checkout's pair of files read on its own"; exit 1; \
	fi
	@grep "read_views: FAIL" $(READ_FAULT)/pair.log
	@grep -q 'FAIL.*couldn.t read file "constraints/meghna_sfd_common.sdc"' $(READ_FAULT)/pair.log || \
	    { echo "read-views-fault: FAILED, the pair did not fail on its common part"; exit 1; }
	{ echo "source /opt/signoff/sdc.tcl"; cat $(BUILD_DIR)/views/meghna_sfd_func.sdc; } > $(READ_FAULT)/helper/meghna_sfd_func.sdc
	@if BUILD_DIR=$(BUILD_DIR) VIEW_CORNER=slow READ_VIEWS_DIR=$(READ_FAULT)/helper \
	        READ_VIEWS_SDC=$(READ_FAULT)/helper/meghna_sfd_func.sdc \
	        $(OPENROAD) scripts/read_views.tcl > $(READ_FAULT)/helper.log 2>&1; then \
	    cat $(READ_FAULT)/helper.log; echo "read-views-fault: FAILED, the SDC with the helper read on its own"; exit 1; \
	fi
	@grep "read_views: FAIL" $(READ_FAULT)/helper.log
	@grep -q "FAIL.*sources /opt/signoff/sdc.tcl, which is outside its folder" $(READ_FAULT)/helper.log || \
	    { echo "read-views-fault: FAILED, the SDC with the helper did not fail on its source"; exit 1; }
	@echo "read-views-fault: PASS, the reading rejects the checkout's pair of files and a source of the sign-off helper"

# Two builds of one commit at one thread count compared stage by stage, by content (cells, nets and the DEF) and
# by bytes: make compare-builds OTHER=path/to/other/build. It fails on the first stage whose content differs.
COMPARE_STAGES ?= floorplan scan pdn place clone stitch cts grt route eco settle match
.PHONY: compare-builds
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: give OTHER=build folder"; exit 1; }
	@mkdir -p $(BUILD_DIR)/compare
	@for stage in $(COMPARE_STAGES); do \
	    for side in this other; do \
	        if [ $$side = this ]; then database=$(BUILD_DIR)/$$stage/$$stage.odb; else database=$(OTHER)/$$stage/$$stage.odb; fi; \
	        test -f $$database || { echo "compare-builds: FAIL, no $$database"; exit 1; }; \
	        DUMP_DATABASE=$$database DUMP_PREFIX=$(BUILD_DIR)/compare/$$stage.$$side \
	            $(OPENROAD) scripts/database_content.tcl > $(BUILD_DIR)/compare/$$stage.$$side.log 2>&1 || \
	            { echo "compare-builds: FAIL, $$database could not be read"; exit 1; }; \
	    done; \
	    bytes=differ; cmp -s $(BUILD_DIR)/$$stage/$$stage.odb $(OTHER)/$$stage/$$stage.odb && bytes=same; \
	    for kind in cells nets def; do \
	        cmp -s $(BUILD_DIR)/compare/$$stage.this.$$kind $(BUILD_DIR)/compare/$$stage.other.$$kind || \
	            { echo "compare-builds: FAIL, $$stage differs in its $$kind"; exit 1; }; \
	    done; \
	    echo "$$stage: same cells, nets and DEF; bytes $$bytes"; \
	done
	@echo "compare-builds: PASS, $(COMPARE_STAGES) hold the same content"

# Floorplan and scan targets on the placed database
check-floorplan: stage-clone
	CHECK_DATABASE=$(BUILD_DIR)/clone/clone.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one SRAM turned, and on one with a wider die
check-floorplan-fault: stage-clone
	@mkdir -p $(BUILD_DIR)/check
	CHECK_DATABASE=$(BUILD_DIR)/clone/clone.odb FAULT_DATABASE=$(BUILD_DIR)/check/turned.odb \
	    $(OPENROAD) scripts/turn_sram.tcl
	@if CHECK_DATABASE=$(BUILD_DIR)/check/turned.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD_DIR)/check/turned.log 2>&1; then \
	    cat $(BUILD_DIR)/check/turned.log; echo "check-floorplan-fault: FAILED, the turned SRAM passed"; exit 1; \
	fi
	@grep "MISS" $(BUILD_DIR)/check/turned.log
	@grep -q "MISS.*orientation" $(BUILD_DIR)/check/turned.log || { echo "check-floorplan-fault: FAILED, no orientation miss reported"; exit 1; }
	CHECK_DATABASE=$(BUILD_DIR)/clone/clone.odb FAULT_DATABASE=$(BUILD_DIR)/check/grown.odb \
	    $(OPENROAD) tests/faults/grow_die.tcl
	@if CHECK_DATABASE=$(BUILD_DIR)/check/grown.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD_DIR)/check/grown.log 2>&1; then \
	    cat $(BUILD_DIR)/check/grown.log; echo "check-floorplan-fault: FAILED, the widened die passed"; exit 1; \
	fi
	@grep -q "MISS die" $(BUILD_DIR)/check/grown.log || { echo "check-floorplan-fault: FAILED, no die miss reported"; exit 1; }
	@echo "check-floorplan-fault: PASS, the check rejects the turned SRAM and the widened die"

# Verification
PYTHON ?= /usr/bin/python3
.PHONY: ci test-model cases check-cases function check-resets lanes early

# Model tests
test-model:
	$(PYTHON) -m pytest -q model

# Bench cases, generated by the model
cases:
	$(PYTHON) model/cases.py --out tests/cases

# The committed cases are the ones that the model generates now
check-cases:
	rm -rf build/cases && mkdir -p build
	$(PYTHON) model/cases.py --out build/cases > build/cases.log
	diff -r -q tests/cases build/cases
	@echo "check-cases: PASS, the committed cases are the model's"

# Bench, coverage, mutants and goals in sign-off
# The outline goal is measured by the placement check, on the placed database
function: stage-clone
	signoff run signoff/meghna_sfd.toml --only lock,design,bench,coverage,mutants,placement,goals -j $(THREADS) \
	    -D build=$(BUILD_DIR) -D database=clone/clone.odb --out build/signoff-function

# Reset structure, and the same check on the plan's asynchronously asserted synchroniser
check-resets:
	$(PYTHON) scripts/check_resets.py
	rm -rf build/fault-resets && mkdir -p build/fault-resets/scripts
	cp -r rtl design.json build/fault-resets/ && cp scripts/check_resets.py build/fault-resets/scripts/
	patch -s -d build/fault-resets -p1 < tests/faults/asynchronous_reset_sync.patch
	@if $(PYTHON) build/fault-resets/scripts/check_resets.py > build/fault-resets/check.log 2>&1; then \
	    cat build/fault-resets/check.log; echo "check-resets: FAILED, the asynchronous synchroniser passed"; exit 1; \
	fi
	@grep "FAIL, registers with an asynchronous clear or set" build/fault-resets/check.log
	@echo "check-resets: PASS, the check rejects the asynchronously asserted synchroniser"

# Bench at the other lane counts, which the sign-off bench can't set
lanes:
	$(PYTHON) scripts/bench_lanes.py 8 --threads $(THREADS)
	$(PYTHON) scripts/bench_lanes.py 10 --threads $(THREADS)

# Constraints and taps on the placed database
early: stage-clone
	signoff run signoff/meghna_sfd.toml --early $(BUILD_DIR)/clone/clone.odb -j $(THREADS) --out build/signoff-early

# Full sign-off: every stage to the GDS, the project's own checks on the result, then the sign-off command.
# Each own check runs even when one before it fails, and the verdict lists them.
OWN_CHECKS := scan-shift scan-shift-fault four-state four-state-fault netlist-latency netlist-latency-fault \
    fanout-report fanout-report-fault clock-report clock-report-fault
.PHONY: signoff own-checks
own-checks: layout
	@mkdir -p $(BUILD_DIR)/own && rm -f $(BUILD_DIR)/own/verdict.new
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD_DIR)/own/$$check.log 2>&1; then \
	        echo "$$check: PASS" | tee -a $(BUILD_DIR)/own/verdict.new; \
	    else \
	        echo "$$check: FAIL, see $(BUILD_DIR)/own/$$check.log" | tee -a $(BUILD_DIR)/own/verdict.new; \
	    fi; \
	done
	@mv $(BUILD_DIR)/own/verdict.new $(BUILD_DIR)/own/verdict.txt

# The own checks run beside the sign-off command, with half its threads. RECORD=1 writes runs/signoff.csv.
HALF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff: layout
	@$(MAKE) --no-print-directory own-checks THREADS=$(HALF_THREADS) > $(BUILD_DIR)/own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/meghna_sfd.toml -D build=$(BUILD_DIR) -j $(THREADS) $(if $(RECORD),--record) --out $(BUILD_DIR)/signoff-full \
	    > $(BUILD_DIR)/signoff-full.log 2>&1 || true; \
	wait $$own || true
	@echo "Own checks:"
	@cat $(BUILD_DIR)/own/verdict.txt
	@echo "Sign-off:"
	@tail -1 $(BUILD_DIR)/signoff-full.log
	@! grep -q ": FAIL" $(BUILD_DIR)/own/verdict.txt
	@tail -1 $(BUILD_DIR)/signoff-full.log | grep -q "SIGNOFF \(PASS\|OPEN\)"

# Continuous integration
ci: test-model check-cases check-resets function early check-floorplan check-floorplan-fault stage-stitch fanout-report-fault
	@echo "ci: PASS"
