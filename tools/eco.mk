# Released layouts and the functional ECO on release 1.0's, included by the top Makefile

# Released layouts, each rebuilt from its own commit: git archive unpacks the commit's tree
# under the build folder, and the tree's own Makefile runs its synthesis and layout there
# with the tree's build folder inside it. The netlists must repeat the release's byte for byte.

# Every release was laid out on 8 threads, and the router's result depends on the count
RELEASE_THREADS := 8

# Release 1.0, tag v1.0
RELEASE_1.0_COMMIT := 3b12fa7
RELEASE_1.0_SYNTH_SHA256 := 6e02eb94541a48a71fb80f9c7053ab97be83103e1dc74b8ef3f702b6e45829fa
RELEASE_1.0_ROUTED_SHA256 := ad06beca3e79be350d49fdb4f9f3b36d6a3842f012b2216578ce95a4c93b371f

# Release 1.1, tag v1.1
RELEASE_1.1_COMMIT := dbb3563
RELEASE_1.1_SYNTH_SHA256 := 280a368988be66d7fcbac8dcf3b1c177d4d98c5e8412e2faea956f4e4a765932
RELEASE_1.1_ROUTED_SHA256 := dea528cd4bc071628cb9a507436af93c9cef8050399f78ce78b4240db8d2dfec

# Release 1.2, tag v1.2: the layout at 524bec5, which release 1.2's run built (3bc218a
# changes only documents after it). Its netlists' SHA-256 were first taken in the rebuild
# of runs/eco_02, whose layout repeats release 1.2's figures in runs/signoff_11.
RELEASE_1.2_COMMIT := 524bec5
RELEASE_1.2_SYNTH_SHA256 := 170ac56f072439c3dea3b890fb13ad07f51bfae00172993e759d85696d97d2b1
RELEASE_1.2_ROUTED_SHA256 := 25cc16e2ce329ec07622daa5c545f750ac725c206f722cdc9791e100e9fc3a0c

release_dir = $(BUILD)/release_$(1)
release_tree = $(BUILD)/release_$(1)/tree
release_build = $(BUILD)/release_$(1)/tree/build
release_routed = $(BUILD)/release_$(1)/routed/$(FLOW_TOP).v

# $(1) release, $(2) stage, $(3) netlist, $(4) expected SHA-256
define release_check
	@sum=$$(sha256sum < $(3) | cut -d' ' -f1); \
	if [ "$$sum" = "$(4)" ]; then \
	  echo "release $(1): $(2) netlist SHA-256 $$sum, as released"; \
	else \
	  echo "release $(1): $(2) netlist SHA-256 $$sum differs from the release's $(4)"; \
	  echo "release $(1): failed at the $(2) stage"; exit 1; \
	fi
endef

# The tree's make gets none of this make's flags or command-line variables, to keep a LANES
# or BUILD given here out of it. Make exports command-line variables to every recipe, so
# they are taken out of the environment by name. The tree's make is not named as $(MAKE)
# in a recipe line, so make -n shows the tree's build and does not run it.
release_command_line = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
RELEASE_MAKE = env -u MAKEFLAGS $(addprefix -u ,$(release_command_line)) \
	$(MAKE) --no-print-directory FLOW_THREADS=$(RELEASE_THREADS)

# The tree is unpacked again only for another commit, and the tree's stages rerun only when
# their inputs change, so a second call costs little. $(1) release
define release_rebuild
	@commit=$$(git rev-parse -q --verify '$(RELEASE_$(1)_COMMIT)^{commit}') || { \
	  echo "release $(1): commit $(RELEASE_$(1)_COMMIT) is not in this clone, which needs its full history (git fetch --unshallow)"; \
	  exit 1; }; \
	tree=$(call release_tree,$(1)); \
	if [ "$$(cat $$tree/.commit 2>/dev/null)" != "$$commit" ]; then \
	  echo "release $(1): unpacking $$commit into $$tree"; \
	  rm -rf $$tree && mkdir -p $$tree && git archive $$commit | tar -x -C $$tree && echo $$commit > $$tree/.commit \
	    || { echo "release $(1): could not unpack $$commit"; exit 1; }; \
	fi
	cd $(call release_tree,$(1)) && $(RELEASE_MAKE) synth
	$(call release_check,$(1),synthesis,$(call release_build,$(1))/synth/$(FLOW_TOP).v,$(RELEASE_$(1)_SYNTH_SHA256))
	cd $(call release_tree,$(1)) && $(RELEASE_MAKE) eco
	@mkdir -p $(dir $(call release_routed,$(1)))
	@ROUTED_DB=$(call release_build,$(1))/eco/$(FLOW_TOP).odb NETLIST_OUT=$(call release_routed,$(1)) \
	  $(LAYPNR) -threads 1 -exit flow/routed_netlist.tcl > $(call release_dir,$(1))/routed/routed_netlist.log 2>&1 \
	  || { tail -5 $(call release_dir,$(1))/routed/routed_netlist.log; echo "release $(1): no routed netlist"; exit 1; }
	$(call release_check,$(1),routed,$(call release_routed,$(1)),$(RELEASE_$(1)_ROUTED_SHA256))
endef

.PHONY: release release-1.1 release-1.2

release:
	$(call release_rebuild,1.0)

release-1.1:
	$(call release_rebuild,1.1)

release-1.2:
	$(call release_rebuild,1.2)

# Release 1.0's routed database, the start of the ECO
RELEASE_DB := $(call release_build,1.0)/eco/$(FLOW_TOP).odb

# The patch: cones of the registers that the new RTL changes, copied from its synthesis into
# the start database, and the logic left dead swept
ECO_BEFORE := $(call release_build,1.0)/synth/$(FLOW_TOP).v
ECO_ROUTED := $(call release_routed,1.0)
ECO_START_SCAN := $(call release_build,1.0)/scan/scan_chains.json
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

# Hand-off views of the releases, which integration keeps: the abstract, the pad list and
# the port timing of a new layout are compared with them. Release 1.1's come from its tree's
# own views target, which runs the final stage first.
RELEASE_1.1_VIEWS := $(call release_build,1.1)/views

.PHONY: release-views-1.1

release-views-1.1: release-1.1
	cd $(call release_tree,1.1) && $(RELEASE_MAKE) views
	$(PYTHON) scripts/pad_table.py --def $(call release_build,1.1)/final/$(FLOW_TOP).def $(PAD_TABLE_LIBS) \
	  --out $(RELEASE_1.1_VIEWS)/pads.rst

# Release 1.2's final layout, with its fillers, is the start of the metal-only patch, and its
# views are compared with release 1.3's
RELEASE_1.2_VIEWS := $(call release_build,1.2)/views
RELEASE_1.2_FINAL := $(call release_build,1.2)/final/$(FLOW_TOP)

.PHONY: release-views-1.2

release-views-1.2: release-1.2
	cd $(call release_tree,1.2) && $(RELEASE_MAKE) views
	$(PYTHON) scripts/pad_table.py --def $(RELEASE_1.2_FINAL).def $(PAD_TABLE_LIBS) --out $(RELEASE_1.2_VIEWS)/pads.rst

# Release 1.0's views come from its routed database without the final stage, because
# fillers are the only cells that the final stage adds and they change none of these views
RELEASE_1.0_VIEWS := $(call release_dir,1.0)/views

.PHONY: release-views

release-views: release
	@mkdir -p $(RELEASE_1.0_VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_OUT=$(RELEASE_1.0_VIEWS) FINAL_DB=$(RELEASE_DB) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(RELEASE_1.0_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(RELEASE_1.0_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/pad_table.py --def $(call release_build,1.0)/eco/$(FLOW_TOP).def $(PAD_TABLE_LIBS) \
	  --out $(RELEASE_1.0_VIEWS)/pads.rst

# Release 1.3: the tie rule patched into release 1.2's final layout with spare cells and metal
# alone (eco/tie_rule.tcl). The patch's register stays off the chains, so the scan chains are
# release 1.2's. The router's result depends on the thread count, so it is the release's.
TIE_PATCH_START := $(RELEASE_1.2_FINAL).odb

.PHONY: tie_patch

tie_patch: release-views-1.2
	$(call flow_stage,tie_patch,$(TIE_PATCH_START) eco/tie_rule.tcl flow/extract.tcl $(FLOW_LAYOUT_INPUTS),threads $(RELEASE_THREADS),\
	  STAGE_OUT=$(BUILD)/tie_patch START_DB=$(TIE_PATCH_START) \
	  $(LAYPNR) -threads $(RELEASE_THREADS) -exit eco/tie_rule.tcl && \
	  cp $(call release_build,1.2)/scan/scan_chains.json $(BUILD)/tie_patch/)
	@grep -h "^tie rule:" $(BUILD)/tie_patch/tie_patch.log | tail -2
