# HAND-OFF VIEWS
# Every view goes to build/handoff (build/handoff_1100 for GRADE=1100) by
# kind: gds, lef, lib, verilog (with and without fill, decap and taps), spef
# and sdc. The views of every grade have the same names. Sums and logs of the
# steps go to its folder work.
.PHONY: handoff check-views check-cases-views

HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_DESIGNS := ppg_tile ppg_top
HANDOFF_VIEWS = $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF)/gds/$(design).gds $(HANDOFF)/lef/$(design).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(design)_$(corner).lib $(HANDOFF)/spef/$(design)_$(corner).spef \
        $(foreach mode,$(MODES),$(HANDOFF)/sdc/$(design)_$(mode)_$(corner).sdc)) \
    $(HANDOFF)/verilog/$(design).v $(HANDOFF)/verilog/$(design)_physical.v)

handoff: $(HANDOFF_VIEWS)
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# LAYOUTS, NETLISTS AND THE TILE'S VIEWS
# Copies, so that the hand-off stays as it was made when the flow reruns
# $(call handoff_copy,VIEW,SOURCE)
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,gds/ppg_tile.gds,$(TILE)/final.gds))
$(eval $(call handoff_copy,gds/ppg_top.gds,$(TOP)/final.gds))
$(eval $(call handoff_copy,lef/ppg_tile.lef,$(TILE)/ppg_tile.lef))
$(eval $(call handoff_copy,verilog/ppg_tile.v,$(TILE)/final.v))
$(eval $(call handoff_copy,verilog/ppg_top.v,$(TOP)/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,lib/ppg_tile_$(corner).lib,$(TILE)/ppg_tile_$(corner).lib)))

# Netlists with every instance of the layout: fill, decap and taps too
$(HANDOFF)/verilog/ppg_tile_physical.v: $(TILE)/final.def scripts/check_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DEF=$< NETLIST=$@ BLOCK_LEFS= $(PNR_RUN) scripts/check_netlist.tcl > $(HANDOFF_WORK)/$(@F:.v=.log) 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(@F:.v=.log); exit 1; }

$(HANDOFF)/verilog/ppg_top_physical.v: $(TOP)/final.def $(TILE)/ppg_tile.lef scripts/check_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DEF=$< NETLIST=$@ BLOCK_LEFS="$(TILE)/ppg_tile.lef $(KIT_SRAM_LEF)" $(PNR_RUN) scripts/check_netlist.tcl \
	    > $(HANDOFF_WORK)/$(@F:.v=.log) 2>&1 || { tail -20 $(HANDOFF_WORK)/$(@F:.v=.log); exit 1; }

# THE TOP'S LIBERTY AND ABSTRACT
# One session for each corner, from sign-off's parasitics, the abstract with
# the slow one
$(HANDOFF_WORK)/views.sum: $(TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/signoff/$(corner).spef \
        $(TILE)/ppg_tile_$(corner).lib) flow/top/views.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(PNR_RUN) flow/top/views.tcl $(HANDOFF_CORNERS))

$(HANDOFF)/lef/ppg_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/ppg_top_$(corner).lib) &: $(HANDOFF_WORK)/views.sum
	@mkdir -p $(HANDOFF)/lef $(HANDOFF)/lib
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "views: ppg_top at $$corner"; \
	    CORNER=$$corner SPEF=$(TOP)/signoff/$$corner.spef LIBERTY=$(HANDOFF)/lib/ppg_top_$$corner.lib \
	        ABSTRACT=$(HANDOFF)/lef/ppg_top.lef \
	        DESIGN=ppg_top OUT=$(TOP) $(PNR_RUN) flow/top/views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done

# PARASITICS AND CONSTRAINTS AS SIGN-OFF READ THEM
# Copies of each level's sign-off extraction and effective constraints
$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,spef/$(design)_$(corner).spef,build/$(design)$(GRADE_SUFFIX)/signoff/$(corner).spef))\
    $(foreach mode,$(MODES),\
        $(eval $(call handoff_copy,sdc/$(design)_$(mode)_$(corner).sdc,build/$(design)$(GRADE_SUFFIX)/signoff/$(mode)_$(corner).sdc)))))

# READ-BACK CHECK
# Each abstract against its layout: size, pins, metals, and the room that
# the layout's blockages keep free. Then every port arc of each level at SS,
# TT and FF, timed once from the abstract and Liberty alone as a chip uses
# them, with a cell derate of 5% on the instance's delay arcs and none on its
# checks, and once flat from the netlists and sign-off's parasitics with the
# sign-off derates. A model may read optimistic by VIEWS_OPTIMISM_PS, which
# is the interpolation error of its tables, and pessimistic by
# VIEWS_PESSIMISM_PS. scan_en has a bound of its own, since the model keeps
# the group clock muxes' gating checks on it, which the constraints make
# false.
VIEWS_CHECK := $(HANDOFF)/check
VIEWS_CORNERS := SS TT FF
VIEWS_OPTIMISM_PS := 0.1
VIEWS_PESSIMISM_PS := 2
VIEWS_PORT_LIMITS := --pessimism-port scan_en=50
VIEWS_FLAT_ppg_tile = NETLIST=$(TILE)/final.v SPEF=$(TILE)/signoff/$$corner.spef
VIEWS_FLAT_ppg_top = NETLIST=$(TOP)/final.v SPEF=$(TOP)/signoff/$$corner.spef \
    TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/signoff/$$corner.spef TILES="$(FLAT_TILES)"

# $(call views_model,DESIGN,LIBERTY,FIGURES): port arcs of a level's abstract and Liberty (shell: $$corner)
views_model = $(CHECK_RUN) $(3:.txt=.log) 300 env DESIGN=$(1) SIDE=model CORNER=$$corner FIGURES=$(3) \
    LEF=$(HANDOFF)/lef/$(1).lef LIBERTY=$(2) $(CHECK_PNR_RUN) scripts/check_views.tcl

# $(call views_flat,DESIGN,FIGURES): port arcs of a level timed flat (shell: $$corner)
views_flat = $(CHECK_RUN) $(2:.txt=.log) 900 env DESIGN=$(1) SIDE=flat CORNER=$$corner FIGURES=$(2) \
    $(VIEWS_FLAT_$(1)) $(CHECK_PNR_RUN) scripts/check_views.tcl

# $(call views_compare,DESIGN,MODEL,FLAT,LOG[,EXPECT]): the two sides' arcs against the limits
views_compare = $(CHECK_RUN) $(if $(5),--expect "$(5)") $(4) 60 $(PYTHON) scripts/check_views.py timing \
    --design $(1) --model $(2) --flat $(3) --optimism $(VIEWS_OPTIMISM_PS) --pessimism $(VIEWS_PESSIMISM_PS) \
    $(VIEWS_PORT_LIMITS)

# $(call views_abstract,LEF,DESIGN,LOG[,EXPECT]): an abstract against its layout
views_abstract = $(CHECK_RUN) $(if $(4),--expect "$(4)") $(3) 600 $(PYTHON) scripts/check_views.py abstract \
    --lef $(1) --gds $(HANDOFF)/gds/$(2).gds --def build/$(2)$(GRADE_SUFFIX)/final.def

check-views: $(HANDOFF_VIEWS) scripts/check_views.py scripts/check_views.tcl
	$(call require,$(TOP)/final.def $(TILE)/final.def)
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for design in $(HANDOFF_DESIGNS); do \
	    echo "views: abstract of $$design against its layout"; \
	    $(call views_abstract,$(HANDOFF)/lef/$$design.lef,$${design},$(VIEWS_CHECK)/abstract_$$design.log) \
	        || status=1; \
	    grep -h '^views' $(VIEWS_CHECK)/abstract_$$design.log; \
	done; \
	$(foreach design,$(HANDOFF_DESIGNS),\
	echo "views: $(design) port arcs at $(VIEWS_CORNERS), abstract and Liberty against flat"; \
	for corner in $(VIEWS_CORNERS); do \
	    { $(call views_model,$(design),$(HANDOFF)/lib/$(design)_$$corner.lib,$(VIEWS_CHECK)/$(design)_model_$$corner.txt) \
	        || echo $$corner > $(VIEWS_CHECK)/$(design)_$$corner.failed; \
	      $(call views_flat,$(design),$(VIEWS_CHECK)/$(design)_flat_$$corner.txt) \
	        || echo $$corner > $(VIEWS_CHECK)/$(design)_$$corner.failed; } & \
	done; \
	wait; \
	ls $(VIEWS_CHECK)/$(design)_*.failed > /dev/null 2>&1 && status=1; \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(design)_model_$(corner).txt) > $(VIEWS_CHECK)/$(design)_model.txt; \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(design)_flat_$(corner).txt) > $(VIEWS_CHECK)/$(design)_flat.txt; \
	$(call views_compare,$(design),$(VIEWS_CHECK)/$(design)_model.txt,$(VIEWS_CHECK)/$(design)_flat.txt,$(VIEWS_CHECK)/$(design)_timing.log) \
	    || status=1; \
	grep -h '^views agreement' $(VIEWS_CHECK)/$(design)_timing.log; \
	) \
	exit $$status

# BAD INPUTS
# Each recipe in tests/cases/views makes one bad view of the hand-off, a sed
# recipe by editing its 'from' file and a script by writing it anew from the
# layout (VIEW), saved as its 'as' file, and names the failure that the
# check must report. A model is timed at the corner of its file's name
# against the flat figures of the last check-views, and an abstract is
# checked against its design's layout.
VIEWS_CASES := $(sort $(wildcard tests/cases/views/*.sed tests/cases/views/*.tcl))

check-cases-views: $(HANDOFF_VIEWS)
	$(call require,$(foreach design,$(HANDOFF_DESIGNS),$(VIEWS_CHECK)/$(design)_flat.txt))
	@for recipe in $(VIEWS_CASES); do \
	    name=$$(basename $$recipe); copy=$(VIEWS_CHECK)/cases/$${name%.*}; \
	    from=$$(sed -n 's/^# from: //p' $$recipe); \
	    as=$$(sed -n 's/^# as: //p' $$recipe); \
	    expect=$$(sed -n 's/^# expect: //p' $$recipe); \
	    echo "case: views, $$recipe"; \
	    rm -rf $$copy && mkdir -p $$copy; \
	    case $$recipe in \
	    *.sed) sed -f $$recipe $(HANDOFF)/$$from > $$copy/$$(basename $$as) || exit 1 ;; \
	    *.tcl) VIEW=$$copy/$$(basename $$as) DESIGN=ppg_top OUT=$(TOP) $(CHECK_PNR_RUN) $$recipe \
	            > $$copy/build.log 2>&1 || { tail -5 $$copy/build.log; exit 1; } ;; \
	    esac; \
	    cmp -s $(HANDOFF)/$$from $$copy/$$(basename $$as) && { echo "CHECK FAIL: $$recipe changes nothing"; exit 1; }; \
	    case $$as in \
	    lib/*.lib) \
	        view=$$(basename $$as .lib); design=$${view%_*}; corner=$${view##*_}; \
	        $(call views_model,$$design,$$copy/$$view.lib,$$copy/model.txt) > /dev/null; \
	        $(call views_compare,$$design,$$copy/model.txt,$(VIEWS_CHECK)/$${design}_flat_$$corner.txt,$$copy/timing.log,$$expect) \
	            || exit 1 ;; \
	    lef/*.lef) \
	        $(call views_abstract,$$copy/$$(basename $$as),$$(basename $$as .lef),$$copy/abstract.log,$$expect) \
	            || exit 1 ;; \
	    *) echo "CHECK FAIL: $$recipe names no view that a case can check"; exit 1 ;; \
	    esac; \
	done
