# Functional ECO on release 1.0's layout, included by the top Makefile

# Release 1.0's routed database, laid out again from its committed netlist with the
# release's own stages. The release ran them on 8 threads, and the router's result depends
# on the count, so it is pinned here.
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
	$(MAKE) --no-print-directory BUILD=$(RELEASE_BUILD) FLOW_THREADS=$(RELEASE_THREADS) -o synth eco
	@ROUTED_DB=$(RELEASE_DB) NETLIST_OUT=$(RELEASE_BUILD)/eco/$(FLOW_TOP).v \
	  $(LAYPNR) -threads 1 -exit flow/routed_netlist.tcl > $(RELEASE_BUILD)/eco/routed_netlist.log 2>&1 \
	  || { tail -5 $(RELEASE_BUILD)/eco/routed_netlist.log; echo "release: no netlist from $(RELEASE_DB)"; exit 1; }
	@if echo "$(RELEASE_ROUTED_SHA256)  $(RELEASE_BUILD)/eco/$(FLOW_TOP).v" | sha256sum --status -c; then \
	  echo "release: routed netlist equals release 1.0's (SHA-256 $(RELEASE_ROUTED_SHA256))"; \
	else \
	  echo "release: routed netlist $$(sha256sum < $(RELEASE_BUILD)/eco/$(FLOW_TOP).v | cut -c1-16) differs from release 1.0's"; \
	  exit 1; \
	fi
