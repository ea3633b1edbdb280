# Memory BIST of the routed netlist through the TAP, and the same run with a planted fault

BIST_DIR := $(BUILD)/bist
BIST_NETLIST ?= $(LAYOUT_BUILD)/final/uplink_chip.v
BIST_BINARY := $(BIST_DIR)/model/Vbist_tb
BIST_VERILATOR_FLAGS := --binary --timing -j $(CHECK_THREADS) -O1 --top-module bist_tb -DFUNCTIONAL \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
BIST_RUN := $(BIST_BINARY) +period_ns=7.5 +verilator+rand+reset+2 +verilator+seed+1

.PHONY: bist bist-fault bist-model

# Cells from their Liberty functions at zero delay, as in the scan shift check, and the kit's
# SRAM models. The model is rebuilt only when the netlist or the bench changes.
bist-model:
	@mkdir -p $(BIST_DIR)
	@set -e; \
	if [ -x $(BIST_BINARY) ] && cmp -s $(BIST_NETLIST) $(BIST_DIR)/netlist.v \
	  && cmp -s tb/bist/bist_tb.sv $(BIST_DIR)/model/bist_tb.sv; then \
	  echo "bist: netlist and bench unchanged, model kept"; \
	else \
	  rm -rf $(BIST_DIR)/model; cp $(BIST_NETLIST) $(BIST_DIR)/netlist.v; \
	  TMPDIR=/tmp $(YOSYS) -q -p "read_liberty -ignore_miss_func $(CHECK_CELL_LIBERTY); write_verilog -noattr $(BIST_DIR)/liberty_cells.v"; \
	  $(PYTHON) scripts/scan_shift.py models --netlist $(BIST_DIR)/netlist.v \
	    --liberty-models $(BIST_DIR)/liberty_cells.v --keep tb/models/kit_cells.v --out $(BIST_DIR)/cells.v; \
	  echo "bist: building the simulation model of $(BIST_NETLIST), log in $(BIST_DIR)/build.log"; \
	  timeout $(CHECK_TIMEOUT) $(VERILATOR) $(BIST_VERILATOR_FLAGS) --Mdir $(BIST_DIR)/model -o Vbist_tb \
	    $(BIST_DIR)/cells.v $(CHECK_MODELS) $(BIST_DIR)/netlist.v tb/bist/bist_tb.sv > $(BIST_DIR)/build.log 2>&1 \
	    || { tail -20 $(BIST_DIR)/build.log; exit 1; }; \
	  cp tb/bist/bist_tb.sv $(BIST_DIR)/model/; \
	fi

# The bench prints FAIL but exits 0, so a FAIL line sets the status. $(1) log, $(2) plusargs
define bist_run
  echo "bist: $(BIST_RUN) $(2)" > $(1); \
  timeout $(CHECK_TIMEOUT) $(BIST_RUN) $(2) >> $(1) 2>&1; status=$$?; \
  if grep -q '^FAIL' $(1); then status=1; fi; \
  grep -h '^bist:' $(1)
endef

bist: bist-model
	@log=$(BIST_DIR)/bist.log; \
	$(call bist_run,$$log,); \
	$(call check_verdict,bist,$$log)

# Broken input: bit 5 of u_hop's read data stuck at 0, which the run must flag on u_hop alone
bist-fault: bist-model
	@log=$(BIST_DIR)/bist_fault.log; \
	$(call bist_run,$$log,+fault); \
	grep -h '^FIGURE' $$log; \
	$(call selftest_verdict,bist,$$log,fail flags u_hop$$)
