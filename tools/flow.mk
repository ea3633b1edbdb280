# Synthesis, layout and equivalence recipes, included by the top Makefile

BUILD ?= build
PYTHON ?= python3
LANES ?= 4
FLOW_THREADS ?= 4
FLOW_DESIGN ?= design.json
# The stage whose database the final stage takes, and the stage whose scan chains the views
# carry
FLOW_FINAL_FROM ?= eco
FLOW_SCAN_STAGE ?= scan
# The stage whose database the clock trees take: spares, or scan for a layout without the
# spare-cell reserve (release 1.0's)
FLOW_CTS_FROM ?= spares

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

FLOW_TOP := uplink_chip
FLOW_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
FLOW_SDC := constraints/func.sdc constraints/clocks.sdc constraints/adc_interface.sdc \
	constraints/interfaces.sdc constraints/adc_ports.sdc
FLOW_SETTINGS := flow/settings.tcl flow/read_design.tcl
FLOW_MODE_SDC := constraints/scan_data.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc constraints/tester_ports.sdc
FLOW_LAYOUT_INPUTS := flow/backend_settings.tcl flow/read_corners.tcl flow/read_modes.tcl $(FLOW_SDC) $(FLOW_MODE_SDC) $(FLOW_SETTINGS)
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAM_MASTERS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
flow_comma := ,
flow_empty :=
flow_space := $(flow_empty) $(flow_empty)
FLOW_LIBS_QUOTED := $(subst $(flow_space),$(flow_comma) ,$(patsubst %,'%',$(strip $(FLOW_LIBS))))

.PHONY: synth floorplan scan_swap place scan spares cts route eco final views check-floorplan check-floorplan-selftest equivalence early

# A stage reruns only when the content of its inputs or its settings changed, or its
# database is gone. $(1) stage, $(2) input files, $(3) settings, $(4) command
define flow_stage
	@mkdir -p $(BUILD)/$(1)
	@key=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/$(1)/inputs.sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ] && [ -n "$$(ls $(BUILD)/$(1)/$(FLOW_TOP).* 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  if ( $(4) ) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	    echo $$key > $$stamp; \
	  else \
	    tail -20 $(BUILD)/$(1)/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

synth:
	$(call flow_stage,synth,$(FLOW_RTL) tools/synth.tcl flow/settings.tcl scripts/expand_delay_lines.py $(FLOW_SDC),LANES=$(LANES) $(FLOW_RTL),\
	  SYNTH_TOP=$(FLOW_TOP) SYNTH_OUT=$(BUILD)/synth LANES=$(LANES) SYNTH_FILES="$(FLOW_RTL)" \
	  $(GATESYN) tools/synth.tcl && \
	  $(PYTHON) scripts/expand_delay_lines.py $(BUILD)/synth/$(FLOW_TOP).boxed.v --expect 3 --out $(BUILD)/synth/$(FLOW_TOP).v)
	@awk '/sg13g2_IOPad/ {pads += $$1; next} /RM_IHPSG13/ {macros += $$1; next} \
	  /sg13g2_/ {cells += $$1} END {printf "synth: %d standard cells, %d pads, %d macros (LANES=$(LANES))\n", cells, pads, macros}' \
	  $(BUILD)/synth/cell_usage.rpt | tee $(BUILD)/synth/cell_count.rpt

floorplan: synth
	$(call flow_stage,floorplan,$(BUILD)/synth/$(FLOW_TOP).v flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl flow/power_grid.tcl $(FLOW_SETTINGS),,\
	  STAGE_OUT=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/$(FLOW_TOP).v \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/floorplan.tcl)

scan_swap: floorplan
	$(call flow_stage,scan_swap,$(BUILD)/floorplan/$(FLOW_TOP).odb flow/scan_swap.tcl $(FLOW_SETTINGS),,\
	  STAGE_OUT=$(BUILD)/scan_swap FLOORPLAN_DB=$(BUILD)/floorplan/$(FLOW_TOP).odb \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scan_swap.tcl)

place: scan_swap
	$(call flow_stage,place,$(BUILD)/scan_swap/$(FLOW_TOP).odb flow/place.tcl flow/timing_report.tcl flow/layout_image.tcl $(FLOW_SDC) $(FLOW_SETTINGS),,\
	  STAGE_OUT=$(BUILD)/place SCAN_DB=$(BUILD)/scan_swap/$(FLOW_TOP).odb \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/place.tcl && \
	  LAYOUT_DEF=$(BUILD)/place/$(FLOW_TOP).def LAYOUT_IMAGE=$(BUILD)/place/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl)
	@cat $(BUILD)/place/summary.rpt

scan: place
	$(call flow_stage,scan,$(BUILD)/place/$(FLOW_TOP).odb flow/scan.tcl flow/scan_plan.tcl flow/backend_settings.tcl flow/timing_report.tcl $(FLOW_SDC) $(FLOW_SETTINGS),,\
	  STAGE_OUT=$(BUILD)/scan PLACE_DB=$(BUILD)/place/$(FLOW_TOP).odb \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scan.tcl)
	@grep -h "^scan:" $(BUILD)/scan/scan.log

# Spare cells in clusters, with their flops on the scan groups' clocks
spares: scan
	$(call flow_stage,spares,$(BUILD)/scan/$(FLOW_TOP).odb $(BUILD)/scan/scan_chains.json flow/spares.tcl flow/clock_report.tcl flow/backend_settings.tcl $(FLOW_SETTINGS),,\
	  STAGE_OUT=$(BUILD)/spares SCAN_DB=$(BUILD)/scan/$(FLOW_TOP).odb SCAN_GROUPS=$(BUILD)/scan/scan_chains.json \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/spares.tcl)
	@grep -h "^spares:" $(BUILD)/spares/spares.log

cts: $(FLOW_CTS_FROM)
	$(call flow_stage,cts,$(BUILD)/$(FLOW_CTS_FROM)/$(FLOW_TOP).odb $(BUILD)/scan/scan_chains.json flow/cts.tcl flow/clock_report.tcl $(FLOW_LAYOUT_INPUTS),,\
	  STAGE_OUT=$(BUILD)/cts SCAN_DB=$(BUILD)/$(FLOW_CTS_FROM)/$(FLOW_TOP).odb SCAN_GROUPS=$(BUILD)/scan/scan_chains.json \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/cts.tcl)
	@tail -n +1 $(BUILD)/cts/final.rpt

route: cts
	$(call flow_stage,route,$(BUILD)/cts/$(FLOW_TOP).odb flow/route.tcl flow/clock_report.tcl $(FLOW_LAYOUT_INPUTS),,\
	  STAGE_OUT=$(BUILD)/route CTS_DB=$(BUILD)/cts/$(FLOW_TOP).odb SCAN_GROUPS=$(BUILD)/scan/scan_chains.json \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/route.tcl)
	@cat $(BUILD)/route/global_route.rpt
	@grep -h "violation\|overflow" $(BUILD)/route/route.log | tail -5

# Repair on the extracted routed design at both corners, and routing of the touched nets. With
# nothing to repair the routed database passes unchanged.
eco: route
	$(call flow_stage,eco,$(BUILD)/route/$(FLOW_TOP).odb flow/eco.tcl flow/extract.tcl flow/clock_report.tcl $(FLOW_LAYOUT_INPUTS),,\
	  STAGE_OUT=$(BUILD)/eco ROUTE_DB=$(BUILD)/route/$(FLOW_TOP).odb SCAN_GROUPS=$(BUILD)/scan/scan_chains.json \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco.tcl)
	@grep -h "^eco:" $(BUILD)/eco/eco.log

FLOW_KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FLOW_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(FLOW_PLATFORM)/lef/sg13g2_io.lef $(FLOW_PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach m,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM)/lef/$(m).lef)
FLOW_GDS := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	$(FLOW_PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM)/gds/$(m).gds)

# Fillers and the final DEF, then the GDS: cells merged, seal ring, metal fill, Activ and
# GatPoly fill, picture
final: $(FLOW_FINAL_FROM)
	$(call flow_stage,final,$(BUILD)/$(FLOW_FINAL_FROM)/$(FLOW_TOP).odb flow/final.tcl flow/extract.tcl flow/gds.py flow/fill.py flow/layout_image.tcl flow/clock_report.tcl $(FLOW_LAYOUT_INPUTS),,\
	  STAGE_OUT=$(BUILD)/final ECO_DB=$(BUILD)/$(FLOW_FINAL_FROM)/$(FLOW_TOP).odb SCAN_GROUPS=$(BUILD)/$(FLOW_SCAN_STAGE)/scan_chains.json \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/final.tcl && \
	  klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final/$(FLOW_TOP).def -rd lef_files="$(FLOW_LEFS)" \
	    -rd gds_files="$(FLOW_GDS)" -rd map_file=$(FLOW_PLATFORM)/sg13g2.map -rd output=$(BUILD)/final/merged.gds && \
	  die=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units; exit}' $(BUILD)/final/$(FLOW_TOP).def) && \
	  $(FLOW_KLAYOUT) -r $(FLOW_KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=$(BUILD)/final/merged.gds -rd output=$(BUILD)/final/sealed.gds && \
	  $(FLOW_KLAYOUT) -r $(FLOW_KIT_SCRIPTS)/filler.py -rd output_file=$(BUILD)/final/metal_fill.gds -rd no_activ \
	    $(BUILD)/final/sealed.gds && \
	  klayout -zz -r flow/fill.py -rd input=$(BUILD)/final/metal_fill.gds -rd output=$(BUILD)/final/$(FLOW_TOP).gds && \
	  LAYOUT_DEF=$(BUILD)/final/$(FLOW_TOP).def LAYOUT_IMAGE=$(BUILD)/final/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl)
	@cat $(BUILD)/final/final.rpt

# Hand-off views of the final layout: GDS, netlist, scan hand-off, abstract, parasitics, a
# timing model at each corner and every mode's constraints as the layout tool reads them
views: final
	$(call flow_stage,views,$(BUILD)/final/$(FLOW_TOP).odb $(BUILD)/final/$(FLOW_TOP).gds flow/views.tcl flow/extract.tcl $(FLOW_LAYOUT_INPUTS),,\
	  cp $(BUILD)/final/$(FLOW_TOP).gds $(BUILD)/final/$(FLOW_TOP).v $(BUILD)/$(FLOW_SCAN_STAGE)/scan_chains.json $(BUILD)/views/ && \
	  for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_OUT=$(BUILD)/views FINAL_DB=$(BUILD)/final/$(FLOW_TOP).odb \
	      $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/views.tcl || exit 1; \
	  done)
	@ls $(BUILD)/views

check-floorplan: place
	$(PYTHON) flow/check_floorplan.py $(BUILD)/place/$(FLOW_TOP).def flow/settings.tcl

# The check must catch a macro flipped against its plan
check-floorplan-selftest: place
	@mkdir -p $(BUILD)/check_floorplan
	sed -E 's/^( *- \S*u_sb1\S* RM_IHPSG13_\S+ \+ \S+ \( [0-9]+ [0-9]+ \)) FS/\1 N/' \
	  $(BUILD)/place/$(FLOW_TOP).def > $(BUILD)/check_floorplan/flipped.def
	@if $(PYTHON) flow/check_floorplan.py $(BUILD)/check_floorplan/flipped.def flow/settings.tcl; then \
	  echo "check-floorplan-selftest: the flipped macro passed"; exit 1; \
	else \
	  echo "check-floorplan-selftest: the flipped macro was caught"; \
	fi

# The placed netlist against the RTL, in functional mode with the scan outputs left out.
# The checker takes the pads for black boxes, so scan_en held at its port never reaches
# the scan flops: the netlist copy holds their SCE pins at 0 instead. The checker refuses
# linked paths and inputs in its own folder, so it runs in the real build folder with its
# inputs one folder down.
equivalence: place
	@rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/in
	$(GATESYN) ref --top $(FLOW_TOP) -G LANES=$(LANES) $(foreach lib,$(FLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(BUILD)/eqcheck/in/ref.v $(FLOW_RTL) > $(BUILD)/eqcheck/ref.log 2>&1
	perl -0pe 's/(module $(FLOW_TOP) \([^;]*?),\s*scan_out(?=\))/$$1/s; s/(module $(FLOW_TOP) \([^;]*?)\bscan_out,\s*/$$1/s; s/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/m; \
	  s/(sg13g2_sdfrbpq?_\d\s+\S+\s*\([^;]*?)\.SCE\([^()]*\)/$$1.SCE(1'"'"'b0)/gs' \
	  $(BUILD)/place/$(FLOW_TOP).v > $(BUILD)/eqcheck/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
	  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
	  echo "liberty_files: [$(FLOW_LIBS_QUOTED)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'spi_sclk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(BUILD)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

early: place
	$(SIGNOFF) run signoff/uplink_chip.toml --early $(BUILD)/place/$(FLOW_TOP).def --out $(BUILD)/signoff_early

# One unit synthesized alone with the chip's settings, to count what an RTL change costs:
# make synth-unit UNIT=hop_predictor, and UNIT_FILES=FILE for an older copy of its RTL
UNIT ?= hop_predictor
UNIT_FILES ?= rtl/$(UNIT).v
UNIT_OUT ?= $(BUILD)/synth_unit/$(UNIT)
.PHONY: synth-unit
synth-unit:
	@mkdir -p $(UNIT_OUT)
	UNIT=$(UNIT) UNIT_FILES="$(UNIT_FILES)" UNIT_OUT=$(UNIT_OUT) $(GATESYN) tools/synth_unit.tcl > $(UNIT_OUT)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_OUT)/synth.log; exit 1; }
	@grep -h "cells$$" $(UNIT_OUT)/cell_usage.rpt
