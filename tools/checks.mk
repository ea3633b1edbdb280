# Project checks beside the sign-off command, each with a self-test on a broken input

PYTHON ?= python3
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
POPPY ?= poppy
VERILATOR ?= verilator
YOSYS ?= yosys
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600

CHECK_DIR := $(BUILD)/checks

# Layout database: the latest stage that exists, unless given
LAYOUT_BUILD ?= $(BUILD)
CHECK_STAGES := final eco route cts scan
CHECK_DB ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(LAYOUT_BUILD)/$(stage)/uplink_chip.odb)) $(LAYOUT_BUILD)/final/uplink_chip.odb)
SCAN_HANDOFF ?= $(LAYOUT_BUILD)/$(FLOW_SCAN_STAGE)/scan_chains.json
SCAN_DEFINITIONS ?= $(LAYOUT_BUILD)/views/scan_definitions.json

CHECK_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_MODELS := tb/models/kit_cells.v \
	$(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CHECK_SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: checks checks-selftest cell-area cell-area-selftest four-state four-state-selftest \
	scan-shift scan-shift-selftest scan-shift-selftest-reset stagger stagger-selftest ir-shift ir-shift-selftest

checks: cell-area four-state stagger scan-shift ir-shift

checks-selftest: cell-area-selftest four-state-selftest scan-shift-selftest scan-shift-selftest-reset \
	stagger-selftest ir-shift-selftest

# A check passes on exit 0 with its own PASS line and no FAIL line. Anything else, a crash
# or a time-out among them, fails and leaves a FAIL line in the log. $(1) name, $(2) log
define check_verdict
  grep -h '^FIGURE' $(2) || true; \
  if [ $$status -eq 0 ] && grep -q '^PASS $(1):' $(2) && ! grep -q '^FAIL' $(2); then \
    grep -h '^PASS $(1):' $(2); \
  else \
    grep -q '^FAIL' $(2) || echo "FAIL $(1): exit $$status with no verdict" >> $(2); \
    grep -h '^FAIL' $(2); \
    exit 1; \
  fi
endef

# A self-test passes when the check fails on the broken input for the expected reason.
# $(1) name, $(2) log, $(3) words of the expected FAIL line
define selftest_verdict
  if [ $$status -ne 0 ] && grep -q '^FAIL $(1):.*$(3)' $(2); then \
    echo "PASS $(1)-selftest: $$(grep -h -m1 '^FAIL $(1):.*$(3)' $(2))"; \
  else \
    echo "FAIL $(1)-selftest: the broken input was not caught (exit $$status, see $(2))"; \
    exit 1; \
  fi
endef

# Hold buffers and utilization
cell-area:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/cell_area.log; \
	CHECK_DB=$(CHECK_DB) timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/cell_area.tcl > $$log 2>&1; \
	status=$$?; $(call check_verdict,cell_area,$$log)

# Broken input: the layout with every synthesized cell renamed as a hold buffer
cell-area-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@log=$(CHECK_DIR)/selftest/cell_area.log; broken=$(CHECK_DIR)/selftest/renamed.def; \
	perl -pe 's/(?<![\w\\\[\].\$$])_(\d+)_(?!\w)/hold0$$1/g' $(basename $(CHECK_DB)).def > $$broken && \
	CHECK_DB=$$broken timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/cell_area.tcl > $$log 2>&1; \
	status=$$?; $(call selftest_verdict,cell_area,$$log,hold buffers take)

# Start-up in four states
FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_SIM = $(POPPY) sim --top startup_tb -DFUNCTIONAL --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	--seed 1 --cache $(FOUR_STATE_DIR)/cache $(CHECK_MODELS) $(CHECK_RTL) tb/startup/startup_tb.sv +cycles=13000

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@log=$(CHECK_DIR)/four_state.log; \
	timeout $(CHECK_TIMEOUT) $(FOUR_STATE_SIM) > $$log 2>&1; \
	status=$$?; $(call check_verdict,four_state,$$log)

# Broken input: no reset pulse
four-state-selftest:
	@mkdir -p $(FOUR_STATE_DIR) $(CHECK_DIR)/selftest
	@log=$(CHECK_DIR)/selftest/four_state.log; \
	timeout $(CHECK_TIMEOUT) $(FOUR_STATE_SIM) +skip_reset > $$log 2>&1; \
	status=$$?; $(call selftest_verdict,four_state,$$log,unknown after reset)

# Scan shift on the layout's netlist, driven by the tester's scan definitions
# The netlist runs at zero delay (cell models from Liberty functions, no timing), so every
# group clock equals the pad clock here and the stagger is judged by the stagger check.
# The simulation model is rebuilt only when the netlist or the bench changes.
SCAN_DIR := $(CHECK_DIR)/scan_shift
SCAN_BINARY := $(SCAN_DIR)/model/Vscan_shift_tb
SCAN_VERILATOR_FLAGS := --binary --timing -j $(CHECK_THREADS) -O1 --top-module scan_shift_tb -DFUNCTIONAL \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
	--x-assign unique --x-initial unique

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@log=$(CHECK_DIR)/scan_shift.log; \
	{ echo "database $(CHECK_DB)"; echo "scan definitions $(SCAN_DEFINITIONS)"; \
	  echo "scan_shift: zero-delay netlist, every group clock equals the pad clock"; } > $$log; \
	( set -e; \
	  test -f $(SCAN_DEFINITIONS) || { echo "FAIL scan_shift: no $(SCAN_DEFINITIONS), which make views writes"; exit 1; }; \
	  cp $(SCAN_DEFINITIONS) $(SCAN_DIR)/scan_definitions.json; \
	  CHECK_DB=$(CHECK_DB) NETLIST_OUT=$(SCAN_DIR)/netlist.new.v $(LAYPNR) -exit scripts/export_netlist.tcl; \
	  if [ -x $(SCAN_BINARY) ] && cmp -s $(SCAN_DIR)/netlist.new.v $(SCAN_DIR)/netlist.v \
	    && cmp -s tb/scan/scan_shift_tb.sv $(SCAN_DIR)/model/scan_shift_tb.sv; then \
	    echo "scan_shift: netlist and bench unchanged, model kept"; \
	  else \
	    mv $(SCAN_DIR)/netlist.new.v $(SCAN_DIR)/netlist.v; rm -rf $(SCAN_DIR)/model; \
	    TMPDIR=/tmp $(YOSYS) -q -p "read_liberty -ignore_miss_func $(CHECK_CELL_LIBERTY); write_verilog -noattr $(SCAN_DIR)/liberty_cells.v"; \
	    $(PYTHON) scripts/scan_shift.py models --netlist $(SCAN_DIR)/netlist.v \
	      --liberty-models $(SCAN_DIR)/liberty_cells.v --keep tb/models/kit_cells.v --out $(SCAN_DIR)/cells.v; \
	    echo "scan_shift: building the simulation model, log in $(SCAN_DIR)/build.log"; \
	    timeout $(CHECK_TIMEOUT) $(VERILATOR) $(SCAN_VERILATOR_FLAGS) --Mdir $(SCAN_DIR)/model -o Vscan_shift_tb \
	      $(SCAN_DIR)/cells.v $(CHECK_MODELS) $(SCAN_DIR)/netlist.v tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1; \
	    cp tb/scan/scan_shift_tb.sv $(SCAN_DIR)/model/; \
	  fi; \
	  $(PYTHON) scripts/scan_shift.py stimulus --definitions $(SCAN_DIR)/scan_definitions.json \
	    --first $(SCAN_DIR)/first.hex --second $(SCAN_DIR)/second.hex --cycles $(SCAN_DIR)/cycles \
	    --timing $(SCAN_DIR)/timing; \
	  rm -f $(SCAN_DIR)/samples.txt $(SCAN_DIR)/shift.saif; \
	  timeout $(CHECK_TIMEOUT) $(SCAN_BINARY) +cycles=$$(cat $(SCAN_DIR)/cycles) $$(cat $(SCAN_DIR)/timing) \
	    +first=$(SCAN_DIR)/first.hex +second=$(SCAN_DIR)/second.hex +samples=$(SCAN_DIR)/samples.txt \
	    +activity=$(SCAN_DIR)/shift.saif +verilator+rand+reset+2 +verilator+seed+1; \
	  stat -c '%n %Y' $(CHECK_DB) > $(SCAN_DIR)/activity_database; \
	  $(PYTHON) scripts/scan_shift.py check --definitions $(SCAN_DIR)/scan_definitions.json \
	    --samples $(SCAN_DIR)/samples.txt --cycles $(SCAN_DIR)/cycles ) >> $$log 2>&1; \
	status=$$?; $(call check_verdict,scan_shift,$$log)

# Broken input: scan definitions that drop one flop from chain 3, against the last run
scan-shift-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@log=$(CHECK_DIR)/selftest/scan_shift.log; broken=$(CHECK_DIR)/selftest/short_chain.json; \
	$(PYTHON) -c 'import json, sys; definitions = json.load(open(sys.argv[1])); chain = definitions["chains"][3]; \
	  del chain["flops"][10]; chain["length"] -= 1; json.dump(definitions, open(sys.argv[2], "w"))' \
	  $(SCAN_DIR)/scan_definitions.json $$broken && \
	$(PYTHON) scripts/scan_shift.py check --definitions $$broken \
	  --samples $(SCAN_DIR)/samples.txt --cycles $(SCAN_DIR)/cycles > $$log 2>&1; \
	status=$$?; $(call selftest_verdict,scan_shift,$$log,wrong bits)

# Broken input: the last netlist with the core reset taken from its synchronizer in test
# mode too, which clears every chain once a 0 is shifted through the synchronizer
SCAN_BROKEN_DIR := $(CHECK_DIR)/selftest/scan_shift_reset

scan-shift-selftest-reset:
	@mkdir -p $(SCAN_BROKEN_DIR)
	@log=$(CHECK_DIR)/selftest/scan_shift_reset.log; \
	( set -e; \
	  perl -0pe 's/(\\u_core\.u_clocks\.u_reset_mux\.u_cell\s+\([^;]*?)\.S\([^()]*\)/$$1.S(1\x27b0)/s' \
	    $(SCAN_DIR)/netlist.v > $(SCAN_BROKEN_DIR)/netlist.new.v; \
	  grep -q "\.S(1'b0)" $(SCAN_BROKEN_DIR)/netlist.new.v; \
	  if [ -x $(SCAN_BROKEN_DIR)/model/Vscan_shift_tb ] && cmp -s $(SCAN_BROKEN_DIR)/netlist.new.v $(SCAN_BROKEN_DIR)/netlist.v \
	    && cmp -s tb/scan/scan_shift_tb.sv $(SCAN_BROKEN_DIR)/model/scan_shift_tb.sv; then \
	    echo "scan_shift: broken netlist and bench unchanged, model kept"; \
	  else \
	    mv $(SCAN_BROKEN_DIR)/netlist.new.v $(SCAN_BROKEN_DIR)/netlist.v; rm -rf $(SCAN_BROKEN_DIR)/model; \
	    timeout $(CHECK_TIMEOUT) $(VERILATOR) $(filter-out --trace-saif --trace-underscore,$(SCAN_VERILATOR_FLAGS)) \
	      --Mdir $(SCAN_BROKEN_DIR)/model -o Vscan_shift_tb $(SCAN_DIR)/cells.v $(CHECK_MODELS) \
	      $(SCAN_BROKEN_DIR)/netlist.v tb/scan/scan_shift_tb.sv > $(SCAN_BROKEN_DIR)/build.log 2>&1; \
	    cp tb/scan/scan_shift_tb.sv $(SCAN_BROKEN_DIR)/model/; \
	  fi; \
	  timeout $(CHECK_TIMEOUT) $(SCAN_BROKEN_DIR)/model/Vscan_shift_tb +cycles=$$(cat $(SCAN_DIR)/cycles) $$(cat $(SCAN_DIR)/timing) \
	    +first=$(SCAN_DIR)/first.hex +second=$(SCAN_DIR)/second.hex +samples=$(SCAN_BROKEN_DIR)/samples.txt \
	    +verilator+rand+reset+2 +verilator+seed+1 ) > $$log 2>&1 || { echo "FAIL scan_shift-selftest: the broken netlist did not run (see $$log)"; exit 1; }; \
	$(PYTHON) scripts/scan_shift.py check --definitions $(SCAN_DIR)/scan_definitions.json \
	  --samples $(SCAN_BROKEN_DIR)/samples.txt --cycles $(SCAN_DIR)/cycles >> $$log 2>&1; \
	status=$$?; $(call selftest_verdict,scan_shift,$$log,wrong bits)

# Group clock stagger at both corners
stagger:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/stagger.log; \
	CHECK_DB=$(CHECK_DB) SCAN_HANDOFF=$(SCAN_HANDOFF) STAGGER_OUT=$(CHECK_DIR)/stagger timeout $(CHECK_TIMEOUT) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/stagger.tcl > $$log 2>&1; \
	status=$$?; $(call check_verdict,stagger,$$log)

# Broken input: a hand-off file with the flops of groups 1 and 3 swapped
stagger-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@log=$(CHECK_DIR)/selftest/stagger.log; broken=$(CHECK_DIR)/selftest/swapped_groups.json; \
	$(PYTHON) -c 'import json, sys; handoff = json.load(open(sys.argv[1])); groups = handoff["groups"]; \
	  groups[1]["flops"], groups[3]["flops"] = groups[3]["flops"], groups[1]["flops"]; \
	  json.dump(handoff, open(sys.argv[2], "w"), indent=1)' $(SCAN_HANDOFF) $$broken && \
	CHECK_DB=$(CHECK_DB) SCAN_HANDOFF=$$broken STAGGER_OUT=$(CHECK_DIR)/selftest/stagger timeout $(CHECK_TIMEOUT) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/stagger.tcl > $$log 2>&1; \
	status=$$?; $(call selftest_verdict,stagger,$$log,stagger step)

# Static IR drop of the shift case, from the scan shift run's activity on the same database
IR_DIR := $(CHECK_DIR)/ir_shift

ir-shift: scan-shift
	@mkdir -p $(IR_DIR)
	@log=$(CHECK_DIR)/ir_shift.log; \
	if [ "$$(cat $(SCAN_DIR)/activity_database 2>/dev/null)" != "$$(stat -c '%n %Y' $(CHECK_DB))" ]; then \
	  echo "FAIL ir_shift: no shift activity of $(CHECK_DB), run scan-shift first" > $$log; status=1; \
	else \
	  CHECK_DB=$(CHECK_DB) SHIFT_ACTIVITY=$(SCAN_DIR)/shift.saif IR_OUT=$(IR_DIR) timeout $(CHECK_TIMEOUT) \
	    $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/ir_shift.tcl > $$log 2>&1; status=$$?; \
	fi; \
	$(call check_verdict,ir_shift,$$log)

# Broken input: the shift activity squeezed into a fiftieth of its time
ir-shift-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/ir_shift
	@log=$(CHECK_DIR)/selftest/ir_shift.log; broken=$(CHECK_DIR)/selftest/fast_shift.saif; \
	perl -pe 's/^\(DURATION (\d+)\)/"(DURATION " . int($$1 \/ 50) . ")"/e' $(SCAN_DIR)/shift.saif > $$broken && \
	CHECK_DB=$(CHECK_DB) SHIFT_ACTIVITY=$$broken IR_OUT=$(CHECK_DIR)/selftest/ir_shift timeout $(CHECK_TIMEOUT) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/ir_shift.tcl > $$log 2>&1; \
	status=$$?; $(call selftest_verdict,ir_shift,$$log,drops)
