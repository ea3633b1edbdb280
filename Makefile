# Uplink acquisition chip: build and check targets

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/uplink_chip.toml
# --record for a release run, which renews runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all ci cases check-cases lock function signoff symbol-phase weak-beacon clean ir-views scan-definitions \
        pad-table views-compare area-by-unit check-spares check-spares-selftest

all: place

# Release 1.3 is laid out again from synthesis inside release 1.2's die, pad ring and pins,
# which sign-off's frozen check holds, because the tie rule's full form needs more than the
# spare reserve near the hop predictor carries (runs/eco_02). The metal-only patch of the
# first form stays buildable: FLOW_FINAL_FROM=tie_patch FLOW_SCAN_STAGE=tie_patch.
FLOW_FINAL_FROM := eco
FLOW_SCAN_STAGE := scan

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/bist.mk
include tools/eco.mk

# Reference model cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# Scan definitions for the tester, from the scan stage's chains, beside the hand-off views
views: scan-definitions

scan-definitions: $(FLOW_SCAN_STAGE)
	@mkdir -p $(BUILD)/views
	$(PYTHON) scripts/scan_definitions.py --handoff $(BUILD)/$(FLOW_SCAN_STAGE)/scan_chains.json \
	  --out $(BUILD)/views/scan_definitions.json

# Pad list of the integration notes, from the final layout
PAD_TABLE_LIBS = --io-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	  --bond-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
pad-table:
	$(PYTHON) scripts/pad_table.py --def $(LAYOUT_BUILD)/final/uplink_chip.def $(PAD_TABLE_LIBS) --out doc/pads.rst

# Standard-cell area of the final layout by unit and kind
AREA_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
area-by-unit:
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/area_by_unit.py --def $(LAYOUT_BUILD)/final/uplink_chip.def --cell-lef $(AREA_CELL_LEF) \
	  $(addprefix --lef ,$(filter-out %/sg13g2_tech.lef $(AREA_CELL_LEF),$(FLOW_LEFS))) \
	  --rst $(BUILD)/reports/area_by_unit.rst --csv $(BUILD)/reports/area_by_unit.csv

# The abstract, the pad list and the port timing against release 1.2's, which integration
# keeps: equal, or the report says what moved
views-compare: views release-views-1.2
	$(PYTHON) scripts/pad_table.py --def $(LAYOUT_BUILD)/final/uplink_chip.def $(PAD_TABLE_LIBS) --out $(BUILD)/views/pads.rst
	$(PYTHON) scripts/compare_views.py --before $(RELEASE_1.2_VIEWS) --after $(BUILD)/views \
	  --out $(BUILD)/views/compare_release_1.2.rpt

# The spare-cell reserve in the routed layout and the final netlist, against the spares
# stage's report. A metal-only patch names the cells it took with --used.
SPARES_ARGS = --report $(BUILD)/spares/spares.rpt --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
check-spares: final
	$(PYTHON) scripts/check_spares.py $(SPARES_ARGS) --def $(BUILD)/$(FLOW_FINAL_FROM)/uplink_chip.def \
	  --netlist $(BUILD)/final/uplink_chip.v

# The check must catch a spare cell taken out of the layout, a spare flop whose scan enable
# is on a tie, and one that the patch claims but left on its ties
check-spares-selftest: final
	@mkdir -p $(BUILD)/check_spares
	grep -v '^    - spare_c3_nand2_1 ' $(BUILD)/$(FLOW_FINAL_FROM)/uplink_chip.def > $(BUILD)/check_spares/removed.def
	@if $(PYTHON) scripts/check_spares.py $(SPARES_ARGS) --def $(BUILD)/check_spares/removed.def; then \
	  echo "check-spares-selftest: the removed spare cell passed"; exit 1; \
	else \
	  echo "check-spares-selftest: the removed spare cell was caught"; \
	fi
	sed -e 's/ ( spare_c3_sdfrbpq_0 SCE )//' -e 's/^\(    - spare_c3_tie_lo_0 \)/\1( spare_c3_sdfrbpq_0 SCE ) /' \
	  $(BUILD)/$(FLOW_FINAL_FROM)/uplink_chip.def > $(BUILD)/check_spares/tied_scan_enable.def
	@if $(PYTHON) scripts/check_spares.py $(SPARES_ARGS) --def $(BUILD)/check_spares/tied_scan_enable.def \
	  | grep -q 'spare_c3_sdfrbpq_0/SCE is on spare_c3_tie_lo_0, which reaches no scan enable'; then \
	  echo "check-spares-selftest: a spare flop's scan enable on a tie was caught"; \
	else \
	  echo "check-spares-selftest: a spare flop's scan enable on a tie passed"; exit 1; \
	fi
	echo "cell spare_c3_nand2_1 sg13g2_nand2_2 0 0" > $(BUILD)/check_spares/used.rpt
	@if $(PYTHON) scripts/check_spares.py $(SPARES_ARGS) --used $(BUILD)/check_spares/used.rpt \
	  --def $(BUILD)/$(FLOW_FINAL_FROM)/uplink_chip.def; then \
	  echo "check-spares-selftest: a spare listed as taken but still tied passed"; exit 1; \
	else \
	  echo "check-spares-selftest: a spare listed as taken but still tied was caught"; \
	fi

# Sign-off groups that need only the sources
lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Everything that runs on every landing
ci: lock check-cases symbol-phase function synth floorplan place check-floorplan check-floorplan-selftest equivalence early

clean:
	rm -rf $(BUILD)/*

# Beacons at every symbol phase, in the reference model with symbol timing recovery
symbol-phase:
	$(PYTHON) model/symbol_phase.py

# Weakest beacon that the reference model decodes in noise, with the energy of
# release 1.0 and with the current one
weak-beacon:
	$(PYTHON) model/weak_beacon.py

# Every stage to the GDS and the hand-off views, the whole sign-off run, then the project's
# own checks
# release-views-1.2 builds the frozen check's start and the views compared last.
signoff: final views release-views-1.2
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/uplink_chip; status=$$?; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-spares check-spares-selftest || status=1; \
	$(MAKE) bist bist-fault || status=1; \
	$(MAKE) area-by-unit || status=1; \
	$(MAKE) ir-views || status=1; \
	$(MAKE) views-compare || status=1; exit $$status

# The two IR results beside the other hand-off views: the workload's from sign-off, the
# scan shift's from the own check
ir-views:
	rm -rf $(BUILD)/views/ir_workload $(BUILD)/views/ir_shift
	cp -r $(BUILD)/signoff/uplink_chip/ir $(BUILD)/views/ir_workload
	cp -r $(BUILD)/checks/ir_shift $(BUILD)/views/ir_shift
	cp $(BUILD)/checks/ir_shift.log $(BUILD)/views/ir_shift/
