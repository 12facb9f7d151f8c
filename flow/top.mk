# Top from its placement onwards, in build/ppg_top:
#
#   make top-cts       clock tree and timing repair at SS and FF (cts.odb/.def)
#   make top-grt       global route and repair on its estimates (grt.odb/.def)
#   make top-route     fill and detailed route (route.odb/.def)
#
# Stages after placement run on 6 threads.

.PHONY: top-cts top-grt top-route top-timing

TOP_THREADS := 6
TOP_RUN = $(subst -threads $(THREADS),-threads $(TOP_THREADS),$(PNR_RUN))
TOP_COMMON := flow/top/common.tcl flow/tile/common.tcl $(FLOW_COMMON) constraints/ppg_top.sdc \
              $(TILE)/ppg_tile.lef $(TILE)/ppg_tile_SS.lib $(TILE)/ppg_tile_FF.lib

# $(call top_layout,SCRIPT,LOG): one stage of the top after placement
define top_layout
	@echo "layout: $(1)"
	DESIGN=ppg_top OUT=$(TOP) $(TOP_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb

# CLOCK TREE
$(TOP)/cts.sum: $(TOP)/place.odb flow/top/cts.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_RUN) flow/top/cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(call top_layout,flow/top/cts.tcl,$(TOP)/cts.log)

# GLOBAL ROUTE
$(TOP)/grt.sum: $(TOP)/cts.odb flow/top/route.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_RUN) flow/top/route.tcl)

$(TOP)/grt.odb: $(TOP)/grt.sum
	$(call top_layout,flow/top/route.tcl,$(TOP)/grt.log)

# DETAILED ROUTE
$(TOP)/route.sum: $(TOP)/grt.odb flow/top/detail_route.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_RUN) flow/top/detail_route.tcl)

$(TOP)/route.odb: $(TOP)/route.sum
	$(call top_layout,flow/top/detail_route.tcl,$(TOP)/route.log)

# TIMING BY STAGE, MODE AND CORNER
TOP_STAGES := cts grt
top-timing: $(foreach stage,$(TOP_STAGES),$(foreach mode,$(MODES),$(TOP)/$(stage)_$(mode).summary.txt))

# $(call top_timing,STAGE): each mode of one stage at SS and FF
define top_timing
$(TOP)/$(1)_timing.sum: $(TOP)/$(1).odb flow/top/timing.tcl $(TOP_COMMON) FORCE
	$$(call stamp,$$(TOP_RUN) flow/top/timing.tcl $(MODES))

$(foreach mode,$(MODES),$(TOP)/$(1)_$(mode).summary.txt) &: $(TOP)/$(1)_timing.sum
	@for mode in $(MODES); do \
	    echo "timing: ppg_top $(1), $$$$mode mode"; \
	    STAGE=$(1) MODE=$$$$mode DESIGN=ppg_top OUT=$(TOP) $$(TOP_RUN) flow/top/timing.tcl \
	        > $(TOP)/$(1)_$$$$mode.log 2>&1 || { tail -30 $(TOP)/$(1)_$$$$mode.log; exit 1; }; \
	    grep '^timing' $(TOP)/$(1)_$$$$mode.log; \
	done
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_timing,$(stage))))
