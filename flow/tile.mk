# Lane tile from its placement to the hand-off views, in build/ppg_tile (build/ppg_tile_1100 for GRADE=1100):
#
#   make tile-cts       clock tree and timing repair at SS and FF (cts.odb/.def)
#   make tile-grt       global route and repair on its estimates (grt.odb/.def)
#   make tile-route     fill and detailed route (route.odb/.def)
#   make tile-final     final database, netlist, parasitics, GDS and picture
#   make tile-timing    timing after the tree, the global route and extraction,
#                       in every mode at SS and FF
#   make tile-views     the top's views of the routed tile: abstract, Liberty
#                       at SS, TT and FF, netlist and parasitics
#
# Stages after placement run on 8 threads. Each has a sum file of its inputs,
# as the stages before it do.

.PHONY: tile-cts tile-grt tile-route tile-final tile-timing tile-views

TILE_THREADS := 8
TILE_RUN = $(subst -threads $(THREADS),-threads $(TILE_THREADS),$(PNR_RUN))
TILE_VIEW_RUN = $(subst -threads $(THREADS),-threads $(TILE_THREADS),$(VIEW_RUN))
GDS_MERGE := klayout
TILE_COMMON := flow/tile/common.tcl $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN)
TILE_STAGES := cts grt final
TILE_CORNERS := SS TT FF

# $(call tile_layout,SCRIPT,LOG): one stage of the tile after placement
define tile_layout
	@echo "layout: $(1)"
	DESIGN=ppg_tile OUT=$(TILE) $(TILE_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

tile-cts: $(TILE)/cts.odb
tile-grt: $(TILE)/grt.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/final.odb $(TILE)/final.gds $(TILE)/final.png
tile-timing: $(foreach stage,$(TILE_STAGES),$(foreach mode,$(MODES),$(TILE)/$(stage)_$(mode).summary.txt))
tile-views: $(TILE)/ppg_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/ppg_tile_$(corner).lib) \
            $(TILE)/final.v $(TILE)/final.spef

# CLOCK TREE
$(TILE)/cts.sum: $(TILE)/place.odb flow/tile/cts.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_RUN) flow/tile/cts.tcl)

$(TILE)/cts.odb: $(TILE)/cts.sum
	$(call tile_layout,flow/tile/cts.tcl,$(TILE)/cts.log)

# GLOBAL ROUTE
$(TILE)/grt.sum: $(TILE)/cts.odb flow/tile/route.tcl flow/tile/notch_pins.tcl flow/pin_keepout.tcl \
            $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_RUN) flow/tile/route.tcl)

$(TILE)/grt.odb: $(TILE)/grt.sum
	$(call tile_layout,flow/tile/route.tcl,$(TILE)/grt.log)

# DETAILED ROUTE
$(TILE)/route.sum: $(TILE)/grt.odb flow/tile/detail_route.tcl flow/pin_keepout.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_RUN) flow/tile/detail_route.tcl)

$(TILE)/route.odb: $(TILE)/route.sum
	$(call tile_layout,flow/tile/detail_route.tcl,$(TILE)/route.log)

# FINAL DATABASE, NETLIST AND PARASITICS
$(TILE)/final.sum: $(TILE)/route.odb flow/tile/finish.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_RUN) flow/tile/finish.tcl)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/final.sum
	$(call tile_layout,flow/tile/finish.tcl,$(TILE)/final.log)

# GDS
# The cells stay instances of the kit's layouts.
$(TILE)/gds.sum: $(TILE)/final.def scripts/gds_merge.py FORCE
	$(call stamp,$(GDS_MERGE) scripts/gds_merge.py)

$(TILE)/final.gds: $(TILE)/gds.sum
	@echo "GDS: $@"
	$(GDS_MERGE) -zz -r scripts/gds_merge.py -rd def_file=$(TILE)/final.def -rd top=ppg_tile -rd out=$@ \
	    > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }

# PICTURE
$(TILE)/final_image.sum: $(TILE)/final.def flow/tile/image.tcl flow/kit.tcl FORCE
	$(call stamp,$(TILE_VIEW_RUN) flow/tile/image.tcl)

$(TILE)/final.png $(TILE)/pins.png &: $(TILE)/final_image.sum
	@echo "picture: $@"
	OUT=$(TILE) $(TILE_VIEW_RUN) flow/tile/image.tcl > $(TILE)/final_image.log 2>&1 \
	    || { tail -20 $(TILE)/final_image.log; exit 1; }

# TIMING BY STAGE, MODE AND CORNER
# $(call tile_timing,STAGE): each mode of one stage at SS and FF
define tile_timing
$(TILE)/$(1)_timing.sum: $(TILE)/$(1).odb flow/tile/timing.tcl $(TILE_COMMON) FORCE
	$$(call stamp,$$(TILE_RUN) flow/tile/timing.tcl $(MODES))

$(foreach mode,$(MODES),$(TILE)/$(1)_$(mode).summary.txt) &: $(TILE)/$(1)_timing.sum
	@for mode in $(MODES); do \
	    echo "timing: ppg_tile $(1), $$$$mode mode"; \
	    STAGE=$(1) MODE=$$$$mode DESIGN=ppg_tile OUT=$(TILE) $$(TILE_RUN) flow/tile/timing.tcl \
	        > $(TILE)/$(1)_$$$$mode.log 2>&1 || { tail -30 $(TILE)/$(1)_$$$$mode.log; exit 1; }; \
	    grep '^timing' $(TILE)/$(1)_$$$$mode.log; \
	done
endef

$(foreach stage,$(TILE_STAGES),$(eval $(call tile_timing,$(stage))))

# VIEWS FOR THE TOP
# Each corner's model is written in a session of its own from sign-off's
# parasitics, the abstract with the slow one. The abstract is joined from its
# merged and drawn forms.
$(TILE)/views.sum: $(TILE)/final.odb $(foreach corner,$(TILE_CORNERS),$(TILE)/signoff/$(corner).spef) \
        flow/tile/views.tcl scripts/abstract_pins.py $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_RUN) flow/tile/views.tcl $(TILE_CORNERS))

$(TILE)/ppg_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/ppg_tile_$(corner).lib) &: $(TILE)/views.sum
	@for corner in $(TILE_CORNERS); do \
	    echo "views: ppg_tile at $$corner"; \
	    CORNER=$$corner SPEF=$(TILE)/signoff/$$corner.spef LIBERTY=$(TILE)/ppg_tile_$$corner.lib \
	        DESIGN=ppg_tile OUT=$(TILE) $(TILE_RUN) flow/tile/views.tcl \
	        > $(TILE)/views_$$corner.log 2>&1 || { tail -20 $(TILE)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/abstract_pins.py $(TILE)/ppg_tile_merged.lef $(TILE)/ppg_tile_shapes.lef $(TILE)/ppg_tile.lef

# CLOCK SINKS
# The count and mean latency of the registers behind each clock port in
# shift mode, at SS and FF from sign-off's parasitics, for the top's shift
# hold repair (flow/top/common.tcl)
TILE_SINK_CORNERS := SS FF
tile-views: $(foreach corner,$(TILE_SINK_CORNERS),$(TILE)/ppg_tile_$(corner).sinks)

$(TILE)/sinks.sum: $(TILE)/final.odb $(foreach corner,$(TILE_SINK_CORNERS),$(TILE)/signoff/$(corner).spef) \
        flow/tile/sinks.tcl flow/clock_sinks.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_RUN) flow/tile/sinks.tcl $(TILE_SINK_CORNERS))

$(foreach corner,$(TILE_SINK_CORNERS),$(TILE)/ppg_tile_$(corner).sinks) &: $(TILE)/sinks.sum
	@for corner in $(TILE_SINK_CORNERS); do \
	    echo "clock sinks: ppg_tile at $$corner"; \
	    CORNER=$$corner SPEF=$(TILE)/signoff/$$corner.spef SINKS=$(TILE)/ppg_tile_$$corner.sinks \
	        DESIGN=ppg_tile OUT=$(TILE) $(TILE_RUN) flow/tile/sinks.tcl \
	        > $(TILE)/sinks_$$corner.log 2>&1 || { tail -20 $(TILE)/sinks_$$corner.log; exit 1; }; \
	    cat $(TILE)/ppg_tile_$$corner.sinks; \
	done

# SETUP WORKLIST
# Every setup endpoint with less than WORKLIST_MARGIN_PS of slack at SS in
# functional mode, by unit, after each stage. With a margin of 91 the 1.0 GHz
# grade is read against the 1.1 GHz grade's shorter period.
.PHONY: tile-worklist
WORKLIST_MARGIN_PS ?= 0
WORKLIST_STAGES := place cts grt final

tile-worklist: $(foreach stage,$(WORKLIST_STAGES),$(TILE)/$(stage).odb) $(TILE)/final.spef
	@for stage in $(WORKLIST_STAGES); do \
	    STAGE=$$stage MARGIN_PS=$(WORKLIST_MARGIN_PS) DESIGN=ppg_tile OUT=$(TILE) $(TILE_RUN) flow/tile/worklist.tcl \
	        > $(TILE)/$${stage}_worklist.log 2>&1 || { tail -20 $(TILE)/$${stage}_worklist.log; exit 1; }; \
	    cat $(TILE)/$${stage}_worklist.txt; \
	done
