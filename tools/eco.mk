# Functional ECO on release 1.0's layout, included by the top Makefile

# Release 1.0's routed database, laid out again from its committed netlist with the
# release's own stages. The release ran them on 8 threads, and the router's result depends
# on the count, so it is pinned here. Release 1.0 had no spare cells, so its clock trees
# take the scan stage's database.
RELEASE := release_1.0
RELEASE_BUILD := $(BUILD)/$(RELEASE)
RELEASE_THREADS := 8
RELEASE_NETLIST := eco/$(RELEASE)/$(FLOW_TOP).v.gz
RELEASE_NETLIST_SHA256 := 6e02eb94541a48a71fb80f9c7053ab97be83103e1dc74b8ef3f702b6e45829fa
RELEASE_ROUTED_SHA256 := ad06beca3e79be350d49fdb4f9f3b36d6a3842f012b2216578ce95a4c93b371f
RELEASE_DB := $(RELEASE_BUILD)/eco/$(FLOW_TOP).odb

.PHONY: release

release:
	@mkdir -p $(RELEASE_BUILD)/synth
	@gunzip -c $(RELEASE_NETLIST) > $(RELEASE_BUILD)/synth/$(FLOW_TOP).v
	@echo "$(RELEASE_NETLIST_SHA256)  $(RELEASE_BUILD)/synth/$(FLOW_TOP).v" | sha256sum --status -c \
	  || { echo "release: $(RELEASE_NETLIST) is not release 1.0's netlist"; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(RELEASE_BUILD) FLOW_THREADS=$(RELEASE_THREADS) FLOW_CTS_FROM=scan -o synth eco
	@ROUTED_DB=$(RELEASE_DB) NETLIST_OUT=$(RELEASE_BUILD)/eco/$(FLOW_TOP).v \
	  $(LAYPNR) -threads 1 -exit flow/routed_netlist.tcl > $(RELEASE_BUILD)/eco/routed_netlist.log 2>&1 \
	  || { tail -5 $(RELEASE_BUILD)/eco/routed_netlist.log; echo "release: no netlist from $(RELEASE_DB)"; exit 1; }
	@if echo "$(RELEASE_ROUTED_SHA256)  $(RELEASE_BUILD)/eco/$(FLOW_TOP).v" | sha256sum --status -c; then \
	  echo "release: routed netlist equals release 1.0's (SHA-256 $(RELEASE_ROUTED_SHA256))"; \
	else \
	  echo "release: routed netlist $$(sha256sum < $(RELEASE_BUILD)/eco/$(FLOW_TOP).v | cut -c1-16) differs from release 1.0's"; \
	  exit 1; \
	fi

# The patch: cones of the registers that the new RTL changes, copied from its synthesis into
# the start database, and the logic left dead swept
ECO_BEFORE := $(RELEASE_BUILD)/synth/$(FLOW_TOP).v
ECO_ROUTED := $(RELEASE_BUILD)/eco/$(FLOW_TOP).v
ECO_START_SCAN := $(RELEASE_BUILD)/scan/scan_chains.json
ECO_INPUTS := flow/eco_settings.tcl $(FLOW_LAYOUT_INPUTS)
# Placement, repair and routing of the patch depend on the thread count, as the release's
# stages do, so the ECO's stages run on the release's count whatever FLOW_THREADS says
ECO_THREADS := $(RELEASE_THREADS)

.PHONY: eco_patch eco_place eco_route eco_timing

eco_patch: release synth
	$(call flow_stage,eco_patch,$(RELEASE_DB) $(ECO_BEFORE) $(ECO_ROUTED) $(BUILD)/synth/$(FLOW_TOP).v \
	  flow/patch_netlist.py flow/eco_patch.tcl $(ECO_INPUTS),,\
	  $(PYTHON) flow/patch_netlist.py --before $(ECO_BEFORE) --after $(BUILD)/synth/$(FLOW_TOP).v --routed $(ECO_ROUTED) \
	    --liberty $(FLOW_LIBS) --work $(BUILD)/eco_patch && \
	  START_DB=$(RELEASE_DB) PATCH_CHANGES=$(BUILD)/eco_patch/patch.tcl STAGE_OUT=$(BUILD)/eco_patch \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_patch.tcl)
	@grep -h "^patch:\|^eco patch:" $(BUILD)/eco_patch/eco_patch.log

eco_place: eco_patch
	$(call flow_stage,eco_place,$(BUILD)/eco_patch/$(FLOW_TOP).odb $(ECO_START_SCAN) flow/scan_chains.py flow/eco_place.tcl \
	  tools/eco_repair.tcl $(ECO_INPUTS),,\
	  $(PYTHON) flow/scan_chains.py $(ECO_START_SCAN) $(BUILD)/eco_place/scan_start.tcl && \
	  PATCH_DB=$(BUILD)/eco_patch/$(FLOW_TOP).odb PATCH_CHANGES=$(BUILD)/eco_patch/patch.tcl \
	  SCAN_START=$(BUILD)/eco_place/scan_start.tcl START_CELLS=$(BUILD)/eco_patch/start_cells.txt \
	  STAGE_OUT=$(BUILD)/eco_place REPAIR_HOOK=tools/eco_repair.tcl \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_place.tcl)
	@grep -h "^eco place:" $(BUILD)/eco_place/eco_place.log

eco_route: eco_place
	$(call flow_stage,eco_route,$(BUILD)/eco_place/$(FLOW_TOP).odb $(BUILD)/eco_patch/touched_nets.txt flow/eco_route.tcl $(ECO_INPUTS),,\
	  PLACED_DB=$(BUILD)/eco_place/$(FLOW_TOP).odb STAGE_OUT=$(BUILD)/eco_route \
	  TOUCHED_NETS="$(BUILD)/eco_patch/touched_nets.txt $(BUILD)/eco_place/touched_nets.txt" \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_route.tcl)
	@grep -h "^eco route:\|DRT-0199\|ANT-0002" $(BUILD)/eco_route/eco_route.log | tail -4

eco_timing: eco_route
	$(call flow_stage,eco_timing,$(BUILD)/eco_route/$(FLOW_TOP).odb $(BUILD)/eco_place/scan_chains.json flow/eco_timing.tcl tools/eco_repair.tcl \
	  flow/extract.tcl flow/clock_report.tcl $(ECO_INPUTS),,\
	  input=$(BUILD)/eco_route/$(FLOW_TOP).odb; round=1; \
	  while true; do \
	    out=$(BUILD)/eco_timing/round_$$round; mkdir -p $$out; \
	    STAGE_OUT=$$out ROUTE_DB=$$input ROUND=$$round SCAN_GROUPS=$(BUILD)/eco_place/scan_chains.json \
	    START_CELLS=$(BUILD)/eco_patch/start_cells.txt REPAIR_HOOK=tools/eco_repair.tcl \
	    $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_timing.tcl \
	      > $$out/eco_timing.log 2>&1 || { tail -20 $$out/eco_timing.log; exit 1; }; \
	    grep -h "^eco timing" $$out/eco_timing.log; \
	    input=$$out/$(FLOW_TOP).odb; \
	    grep -q "^eco timing: \(targets met\|last round\)" $$out/eco_timing.log && break; \
	    round=$$((round + 1)); \
	  done; \
	  cp $$input $(BUILD)/eco_timing/$(FLOW_TOP).odb && cp $${input%.odb}.def $(BUILD)/eco_timing/$(FLOW_TOP).def)
	@grep -h "^eco timing" $(BUILD)/eco_timing/eco_timing.log

# Release 1.0's hand-off views, from the rebuilt database, beside this release's: the
# abstract, the pad list and the port timing must not change for integration. Fillers are
# the only cells that the final stage adds, so the routed database gives the same views.
RELEASE_VIEWS := $(RELEASE_BUILD)/views

.PHONY: release-views

release-views: release
	@mkdir -p $(RELEASE_VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_OUT=$(RELEASE_VIEWS) FINAL_DB=$(RELEASE_DB) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(RELEASE_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(RELEASE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/pad_table.py --def $(RELEASE_BUILD)/eco/$(FLOW_TOP).def $(PAD_TABLE_LIBS) --out $(RELEASE_VIEWS)/pads.rst

