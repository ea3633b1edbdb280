# Testbench of uplink_chip in Verilator and in Poppy (four-state)

PYTHON ?= python3
BUILD ?= build
PDK_ROOT ?= /opt/pdk

SIM_DIR := $(BUILD)/sim
SIM_TOP := uplink_tb
SIM_PERIOD_NS ?= 7.5
SIM_SEED ?= 1
SIM_RUNS ?= workload lanes startup frame_bound phases relock phase_offset drift \
            payload_unlisted resets bist registers

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := tb/models/kit_cells.v \
              $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH := tb/uplink_tb.sv
SIM_INCLUDES := $(wildcard tb/*.svh)
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

VERILATOR_BIN := $(SIM_DIR)/verilator/V$(SIM_TOP)
VERILATOR_FLAGS := --binary --timing -j 4 --top-module $(SIM_TOP) -DFUNCTIONAL \
                   --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb
POPPY_FLAGS := --top $(SIM_TOP) -DFUNCTIONAL --timescale 1ns/1ps -Itb \
               --threads 4 --seed $(SIM_SEED) --cache $(SIM_DIR)/poppy/cache

# A run passes on its BENCH PASS line with no failure printed and exit code 0.
define sim_verdict
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q -e '^BENCH FAIL' -e '^ERROR at' -e '%Error' $$log; then \
    echo "PASS $$run $$(grep -h '^FIGURE' $$log)"; \
  else \
    echo "FAIL $$run (see $$log)"; failed=1; \
  fi
endef

.PHONY: bench bench-build bench-4state bench-run cycles slots

bench-build: $(VERILATOR_BIN)

$(VERILATOR_BIN): $(SIM_SOURCES) $(SIM_INCLUDES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/verilator -o V$(SIM_TOP) $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; false)

# every run in Verilator, as sign-off runs them
bench: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/logs/$$run.log; \
	  $(VERILATOR_BIN) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(sim_verdict); \
	done; \
	exit $$failed

# one run, for example make bench-run RUN=resets
bench-run: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@run=$(RUN); log=$(SIM_DIR)/logs/$$run.log; failed=0; \
	$(VERILATOR_BIN) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	$(sim_verdict); \
	exit $$failed

# every run in four states
bench-4state:
	@mkdir -p $(SIM_DIR)/poppy/logs $(SIM_DIR)/poppy/cache
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/logs/$$run.log; \
	  poppy sim $(POPPY_FLAGS) $(SIM_SOURCES) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(sim_verdict); \
	done; \
	exit $$failed

# Cycle counts of the core's events: the bench under the probe top, then the summary
CYCLES_DIR := $(BUILD)/cycles
CYCLES_TOP := cycle_probe
CYCLES_PROBE := tb/probes/cycle_probe.sv
CYCLES_RUNS ?= workload phases payload_unlisted frame_bound startup relock registers bist
CYCLES_BIN := $(CYCLES_DIR)/verilator/V$(CYCLES_TOP)
CYCLES_FLAGS := $(filter-out --top-module $(SIM_TOP),$(VERILATOR_FLAGS)) --top-module $(CYCLES_TOP)
CYCLES_LOGS := $(foreach run,$(CYCLES_RUNS),$(CYCLES_DIR)/logs/$(run).log)

$(CYCLES_BIN): $(SIM_SOURCES) $(SIM_INCLUDES) $(CYCLES_PROBE)
	@mkdir -p $(CYCLES_DIR)/verilator
	verilator $(CYCLES_FLAGS) --Mdir $(CYCLES_DIR)/verilator -o V$(CYCLES_TOP) $(SIM_SOURCES) $(CYCLES_PROBE) \
	  > $(CYCLES_DIR)/verilator/build.log 2>&1 || (tail -40 $(CYCLES_DIR)/verilator/build.log; false)

cycles: $(CYCLES_BIN)
	@mkdir -p $(CYCLES_DIR)/logs
	@failed=0; \
	for run in $(CYCLES_RUNS); do \
	  log=$(CYCLES_DIR)/logs/$$run.log; \
	  $(CYCLES_BIN) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(sim_verdict); \
	done; \
	$(PYTHON) scripts/cycle_summary.py $(CYCLES_LOGS) > $(CYCLES_DIR)/summary.txt || failed=1; \
	cat $(CYCLES_DIR)/summary.txt; \
	exit $$failed

# Correlator slots against the next window's first bin, under the slot probe top.
# SLOT_RUNS_FULL must reach a slot with eight rows, four due payloads and 64 hits.
SLOTS_DIR := $(BUILD)/slots
SLOTS_TOP := slot_probe
SLOTS_PROBE := tb/probes/slot_probe.sv
SLOTS_RUNS ?= phases
SLOTS_RUNS_FULL ?= phases
SLOTS_ARGS ?=
SLOTS_BIN := $(SLOTS_DIR)/verilator/V$(SLOTS_TOP)
SLOTS_FLAGS := $(filter-out --top-module $(SIM_TOP),$(VERILATOR_FLAGS)) --top-module $(SLOTS_TOP)

$(SLOTS_BIN): $(SIM_SOURCES) $(SIM_INCLUDES) $(SLOTS_PROBE)
	@mkdir -p $(SLOTS_DIR)/verilator
	verilator $(SLOTS_FLAGS) --Mdir $(SLOTS_DIR)/verilator -o V$(SLOTS_TOP) $(SIM_SOURCES) $(SLOTS_PROBE) \
	  > $(SLOTS_DIR)/verilator/build.log 2>&1 || (tail -40 $(SLOTS_DIR)/verilator/build.log; false)

slots: $(SLOTS_BIN)
	@mkdir -p $(SLOTS_DIR)/logs
	@failed=0; \
	for run in $(SLOTS_RUNS); do \
	  log=$(SLOTS_DIR)/logs/$$run.log; \
	  full=; case " $(SLOTS_RUNS_FULL) " in *" $$run "*) full=+slot_full;; esac; \
	  $(SLOTS_BIN) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) $$full $(SLOTS_ARGS) > $$log 2>&1; status=$$?; \
	  grep -h '^slot probe' $$log; \
	  $(sim_verdict); \
	done; \
	exit $$failed
