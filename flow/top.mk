# Top from its placement onwards, in build/ppg_top (build/ppg_top_1100 for GRADE=1100):
#
#   make top-cts       clock tree and timing repair at SS and FF (cts.odb/.def)
#   make top-grt       global route and repair on its estimates (grt.odb/.def)
#   make top-route     fill and detailed route (route.odb/.def)
#   make top-final     final database, netlist, parasitics, GDS with the
#                      tiles' layouts in, and picture
#
# Stages after placement run on 6 threads.

.PHONY: top-cts top-grt top-route top-final top-timing

TOP_THREADS := 6
TOP_RUN = $(subst -threads $(THREADS),-threads $(TOP_THREADS),$(PNR_RUN))
TOP_COMMON := flow/top/common.tcl flow/tile/common.tcl flow/clock_sinks.tcl $(FLOW_COMMON) constraints/ppg_top.sdc \
              $(TOP_DESIGN) $(TILE)/ppg_tile.lef $(TILE)/ppg_tile_SS.lib $(TILE)/ppg_tile_FF.lib \
              $(TILE)/ppg_tile_SS.sinks $(TILE)/ppg_tile_FF.sinks

# $(call top_layout,SCRIPT,LOG): one stage of the top after placement
define top_layout
	@echo "layout: $(1)"
	DESIGN=ppg_top OUT=$(TOP) $(TOP_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png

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

# FINAL DATABASE, NETLIST AND PARASITICS
$(TOP)/final.sum: $(TOP)/route.odb flow/top/finish.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_RUN) flow/top/finish.tcl)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.sum
	$(call top_layout,flow/top/finish.tcl,$(TOP)/final.log)

# GDS
# The tiles' cells are filled from the tile's GDS. The kit's SRAM is an
# abstract with no layout, and stays an empty cell.
$(TOP)/gds.sum: $(TOP)/final.def $(TILE)/final.gds $(TILE)/ppg_tile.lef scripts/gds_merge.py FORCE
	$(call stamp,$(GDS_MERGE) scripts/gds_merge.py)

$(TOP)/final.gds: $(TOP)/gds.sum
	@echo "GDS: $@"
	$(GDS_MERGE) -zz -r scripts/gds_merge.py -rd def_file=$(TOP)/final.def -rd top=ppg_top -rd out=$@ \
	    -rd macro_lefs=$(KIT_SRAM_LEF),$(TILE)/ppg_tile.lef -rd macro_gds=$(TILE)/final.gds \
	    -rd abstract='fakeram_*' > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# PICTURE
$(TOP)/final_image.sum: $(TOP)/final.def flow/image.tcl flow/kit.tcl FORCE
	$(call stamp,$(VIEW_RUN) flow/image.tcl final)

$(TOP)/final.png: $(TOP)/final_image.sum
	@echo "picture: $@"
	DESIGN=ppg_top OUT=$(TOP) STAGE=final $(VIEW_RUN) flow/image.tcl > $(TOP)/final_image.log 2>&1 \
	    || { tail -20 $(TOP)/final_image.log; exit 1; }

# TIMING BY STAGE, MODE AND CORNER
TOP_STAGES := cts grt final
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

# BUMP FEED POINTS
# The top's sign-off configuration includes the feed points that the
# floorplan writes from its bump array. Every speed grade takes the 1.0 GHz
# grade's bumps, so for a grade check-bumps is the drop-in check of its bumps.
.PHONY: top-bumps check-bumps
top-bumps: $(TOP)/floorplan.odb
	@if [ -n "$(GRADE)" ]; then echo "top-bumps: a speed grade takes the 1.0 GHz grade's bumps"; exit 1; fi
	cp $(TOP)/bumps.toml signoff/ppg_top.bumps.toml

check-bumps: $(TOP)/floorplan.odb
	@cmp -s $(TOP)/bumps.toml signoff/ppg_top.bumps.toml \
	    || { echo "CHECK FAIL: signoff/ppg_top.bumps.toml differs from the floorplan's bumps; run make top-bumps"; exit 1; }
	@echo "bumps: the sign-off feed points are the floorplan's"

# SRAM INPUT HOLD BEFORE REPAIR
.PHONY: top-sram-hold
top-sram-hold: $(TOP)/cts.sram_hold.txt

$(TOP)/sram_hold.sum: $(TOP)/cts.odb flow/top/sram_hold.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(TOP_RUN) flow/top/sram_hold.tcl)

$(TOP)/cts.sram_hold.txt: $(TOP)/sram_hold.sum
	$(call top_layout,flow/top/sram_hold.tcl,$(TOP)/sram_hold.log)
