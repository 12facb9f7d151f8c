include tools/checks.mk

.PHONY: checks check-scan check-scan-tile check-scan-top check-xprop check-xprop-tile check-xprop-top \
        check-cells check-cells-tile check-cells-top check-clock check-clock-tile check-clock-top \
        check-cases check-cases-scan check-cases-xprop check-cases-layout check-cases-run check-case-scan-good \
        check-flat check-cases-flat check-dac-ports check-cases-dac-ports check-cases-drop \
        check-top-area check-cases-top-area check-dropin check-cases-dropin check-grades check-cases-grades \
        check-pin-keepout check-cases-pin-keepout

CHECKS := build/checks$(GRADE_SUFFIX)
CHECK_STAGE ?= place
CHECK_CLOCK_STAGE ?= $(CHECK_STAGE)
CHECK_CORNERS ?= SS FF
CHECK_TIMEOUT ?= 900
CHECK_RUN := scripts/check_run.sh
PYTHON ?= python3

KIT := $(FLOW_HOME)/platforms/asap7
KIT_MODELS := $(KIT)/verilog/stdcell
KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_SRAM_LEF := $(KIT)/lef/fakeram_256x64.lef

checks: check-scan check-xprop check-cells check-clock check-flat check-dac-ports check-pin-keepout

# CELL MODELS
# The kit models its RVT cells only. The LVT and SLVT cells behave alike, so
# copies under their names stand in for them. The empty models of fill, decap
# and tap cells are copied too, since a routed layout has them in every Vt.
RVT_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
CELL_MODELS := $(RVT_MODELS) $(KIT_MODELS)/empty.v \
    $(patsubst $(KIT_MODELS)/%.v,$(CHECKS)/cells/%_L.v,$(RVT_MODELS) $(KIT_MODELS)/empty.v) \
    $(patsubst $(KIT_MODELS)/%.v,$(CHECKS)/cells/%_SL.v,$(RVT_MODELS) $(KIT_MODELS)/empty.v)

$(CHECKS)/cells/%_L.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/%_SL.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# NETLISTS AND CHAINS OF THE LAYOUT
# The flow's DEFs and chain files have no rule of their own, so one that is
# missing stops make here. Its other products are only required: a check
# never starts a stage of the flow. A netlist can be written for any stage
# whose DEF exists, because the top's checks take the routed tile whatever
# CHECK_STAGE says.
# $(call require,FILES): fails unless every file exists
define require
	@for file in $(1); do \
	    test -f $$file || { echo "CHECK FAIL: no $$file; the flow's stage must be run first"; exit 1; }; \
	done
endef

$(CHECKS)/ppg_tile/%.v: $(TILE)/%.def scripts/check_netlist.tcl
	@mkdir -p $(@D)
	DEF=$< NETLIST=$@ BLOCK_LEFS= $(CHECK_PNR_RUN) scripts/check_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }

$(CHECKS)/ppg_top/%.v: $(TOP)/%.def scripts/check_netlist.tcl
	$(call require,$(TILE)/ppg_tile.lef)
	@mkdir -p $(@D)
	DEF=$< NETLIST=$@ BLOCK_LEFS="$(TILE)/ppg_tile.lef $(KIT_SRAM_LEF)" \
	    $(CHECK_PNR_RUN) scripts/check_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

$(CHECKS)/ppg_tile/chains.spec: $(TILE)/chains.txt scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py tile $< $@ > /dev/null

$(CHECKS)/ppg_top/chains_$(CHECK_STAGE).spec: $(TOP)/chains.txt $(TILE)/chains.txt \
        $(CHECKS)/ppg_top/$(CHECK_STAGE).v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py top $(TOP)/chains.txt $(TILE)/chains.txt \
	    $(CHECKS)/ppg_top/$(CHECK_STAGE).v $@ > /dev/null

# SCAN SHIFT SIMULATION
# Each level shifts random data through every chain, captures and unloads by
# the test protocol, and then once more with scan_en raised while scan_clk1
# and scan_clk2 are high, which must corrupt the unload of chains 2 to 5.
# A third run lowers scan_en before the capture while ring_clk runs and is
# high. The tile's ring node is on clock group 3, so the unload of chains 6
# and 7 must be corrupt. In the top the ring master (group 2) and the
# register node's ring side (group 3) take the extra edges as well, and the
# node's core side on group 0 captures what they then hold, so chains 0, 1
# and 4 to 7 must be corrupt.
# The top holds the routed tile, so its runs take the tile's final netlist.
SCAN_BENCH := tb/scan/ppg_scan_driver.sv

# A capture after scan_en fell with ring_clk running gives the ring_clk
# registers one extra edge. A bit breaks only where that edge changes it,
# which depends on the data, so the case runs from several seeds: chains 6
# and 7, which hold every tile's ring node, must break in one run at least,
# and the chains named WHOLE in none.
SCAN_RING_SEEDS := 1 2 3 4

# $(call ring_running_runs,LEVEL,FILE_LIST,CHAINS,WHOLE)
define ring_running_runs
	@for seed in $(SCAN_RING_SEEDS); do \
	    $(CHECK_RUN) $(CHECKS)/$(1)/scan_$(CHECK_STAGE)_ring_running_$$seed.log $(CHECK_TIMEOUT) \
	        $(call check_sim,$(2),ppg_scan_$(subst ppg_,,$(1))_tb) +chains=$(3) +ring_running +seed=$$seed \
	        > /dev/null; \
	done; true
	@awk -v whole="$(4)" -v broken="6 7" -f scripts/scan_seeds.awk \
	    $(foreach seed,$(SCAN_RING_SEEDS),$(CHECKS)/$(1)/scan_$(CHECK_STAGE)_ring_running_$(seed).log)
endef
SCAN_TILE_NETLIST := $(CHECKS)/ppg_tile/final.v

# $(call scan_files,LIST,FILES): a file list for the simulator
define scan_files
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(CELL_MODELS) $(2) > $(1)
endef

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CELL_MODELS) $(CHECKS)/ppg_tile/$(CHECK_STAGE).v $(CHECKS)/ppg_tile/chains.spec \
        $(SCAN_BENCH) tb/scan/ppg_scan_tile_tb.sv
	$(call scan_files,$(CHECKS)/ppg_tile/scan.f,$(CHECKS)/ppg_tile/$(CHECK_STAGE).v $(SCAN_BENCH) tb/scan/ppg_scan_tile_tb.sv)
	@echo "scan: ppg_tile netlist at $(CHECK_STAGE), by the protocol"
	@$(CHECK_RUN) $(CHECKS)/ppg_tile/scan_$(CHECK_STAGE).log $(CHECK_TIMEOUT) \
	    $(call check_sim,$(CHECKS)/ppg_tile/scan.f,ppg_scan_tile_tb) +chains=$(CHECKS)/ppg_tile/chains.spec
	@echo "scan: ppg_tile netlist at $(CHECK_STAGE), scan_en changed with the clocks running"
	@$(CHECK_RUN) --expect "failed chains: 2 3 4 5" $(CHECKS)/ppg_tile/scan_$(CHECK_STAGE)_unparked.log $(CHECK_TIMEOUT) \
	    $(call check_sim,$(CHECKS)/ppg_tile/scan.f,ppg_scan_tile_tb) +chains=$(CHECKS)/ppg_tile/chains.spec +unparked
	@echo "scan: ppg_tile netlist at $(CHECK_STAGE), scan_en lowered with ring_clk running, seeds $(SCAN_RING_SEEDS)"
	$(call ring_running_runs,ppg_tile,$(CHECKS)/ppg_tile/scan.f,$(CHECKS)/ppg_tile/chains.spec,0 1 2 3 4 5)

check-scan-top: $(CELL_MODELS) $(SCAN_TILE_NETLIST) $(CHECKS)/ppg_top/$(CHECK_STAGE).v \
        $(CHECKS)/ppg_top/chains_$(CHECK_STAGE).spec $(SCAN_BENCH) tb/scan/ppg_scan_top_tb.sv
	$(call scan_files,$(CHECKS)/ppg_top/scan.f,$(SCAN_TILE_NETLIST) $(CHECKS)/ppg_top/$(CHECK_STAGE).v \
	    tb/ppg_tb_pkg.sv tb/fakeram_256x64.v $(SCAN_BENCH) tb/scan/ppg_scan_top_tb.sv)
	@echo "scan: ppg_top netlist at $(CHECK_STAGE) with the routed tile's, by the protocol"
	@$(CHECK_RUN) $(CHECKS)/ppg_top/scan_$(CHECK_STAGE).log $(CHECK_TIMEOUT) \
	    $(call check_sim,$(CHECKS)/ppg_top/scan.f,ppg_scan_top_tb) +chains=$(CHECKS)/ppg_top/chains_$(CHECK_STAGE).spec
	@echo "scan: ppg_top netlist at $(CHECK_STAGE), scan_en changed with the clocks running"
	@$(CHECK_RUN) --expect "failed chains: 2 3 4 5" $(CHECKS)/ppg_top/scan_$(CHECK_STAGE)_unparked.log $(CHECK_TIMEOUT) \
	    $(call check_sim,$(CHECKS)/ppg_top/scan.f,ppg_scan_top_tb) \
	    +chains=$(CHECKS)/ppg_top/chains_$(CHECK_STAGE).spec +unparked
	@echo "scan: ppg_top netlist at $(CHECK_STAGE), scan_en lowered with ring_clk running, seeds $(SCAN_RING_SEEDS)"
	@# Chains 0, 1, 4 and 5 hold the ring master, the register node's core
	@# side that takes what the ring side holds, or top registers that
	@# stitching by location put beside them, and may break or not. Chains 2
	@# and 3 hold no ring_clk register and none that reads one.
	$(call ring_running_runs,ppg_top,$(CHECKS)/ppg_top/scan.f,$(CHECKS)/ppg_top/chains_$(CHECK_STAGE).spec,2 3)

# FOUR-STATE RESET SIMULATION OF THE RTL
XPROP_BENCH := tb/xprop/ppg_xprop_host.sv tb/xprop/ppg_xprop_watch.sv

# $(call xprop_run,RTL_DIR,LEVEL,LOG[,EXPECT]): the level's RTL from X through reset
define xprop_run
	@mkdir -p $(dir $(3))
	@printf '%s\n' $(RVT_MODELS) $(1)/*.v $(XPROP_BENCH) \
	    $(if $(filter top,$(2)),tb/ppg_tb_pkg.sv tb/fakeram_256x64.v) tb/xprop/ppg_xprop_$(2)_tb.sv > $(3:.log=.f)
	@$(CHECK_RUN) $(if $(4),--expect '$(4)') $(3) $(CHECK_TIMEOUT) \
	    $(call check_sim,$(3:.log=.f),ppg_xprop_$(2)_tb)
endef

check-xprop: check-xprop-tile check-xprop-top

check-xprop-tile: $(RVT_MODELS) $(wildcard rtl/*.v) $(XPROP_BENCH) tb/xprop/ppg_xprop_tile_tb.sv
	@echo "four-state reset: ppg_tile RTL"
	$(call xprop_run,rtl,tile,$(CHECKS)/xprop/tile.log)

check-xprop-top: $(RVT_MODELS) $(wildcard rtl/*.v) $(XPROP_BENCH) tb/xprop/ppg_xprop_top_tb.sv
	@echo "four-state reset: ppg_top RTL"
	$(call xprop_run,rtl,top,$(CHECKS)/xprop/top.log)

# CELL SHARES
check-cells: check-cells-tile check-cells-top

check-cells-tile: $(TILE)/$(CHECK_STAGE).def scripts/check_cells.py
	@$(CHECK_RUN) $(CHECKS)/ppg_tile/cells_$(CHECK_STAGE).log 300 \
	    $(PYTHON) scripts/check_cells.py --def $< --lef $(KIT_CELL_LEFS) --flow-dir flow/tile \
	    --stage $(CHECK_STAGE) --hold-prefix $(HOLD_BUFFER_PREFIX) --tile

check-cells-top: $(TOP)/$(CHECK_STAGE).def scripts/check_cells.py
	$(call require,$(TILE)/ppg_tile.lef)
	@$(CHECK_RUN) $(CHECKS)/ppg_top/cells_$(CHECK_STAGE).log 300 \
	    $(PYTHON) scripts/check_cells.py --def $< --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(TILE)/ppg_tile.lef \
	    --flow-dir flow/top --stage $(CHECK_STAGE) --hold-prefix $(HOLD_BUFFER_PREFIX)

# CLOCK TREE
# Insertion delay and skew in every mode and corner, from the router's
# database of a stage after the clock tree.
# $(call clock_run,DESIGN,DATABASE): every mode and corner, stopping at the first failure
define clock_run
	@for mode in func capture shift; do \
	    for corner in $(CHECK_CORNERS); do \
	        $(CHECK_RUN) $(CHECKS)/$(1)/clock_$(basename $(notdir $(2)))_$${mode}_$$corner.log $(CHECK_TIMEOUT) \
	            env DESIGN=$(1) OUT=build/$(1)$(GRADE_SUFFIX) DB=$(2) MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECKS)/$(1) \
	            $(CHECK_PNR_RUN) scripts/check_clock.tcl || exit 1; \
	    done; \
	done
endef

check-clock: check-clock-tile check-clock-top

CHECK_CLOCK_DB_TILE ?= $(TILE)/$(CHECK_CLOCK_STAGE).odb
CHECK_CLOCK_DB_TOP ?= $(TOP)/$(CHECK_CLOCK_STAGE).odb

check-clock-tile: scripts/check_clock.tcl
	@echo "clock: ppg_tile, $(CHECK_CLOCK_DB_TILE)"
	$(call clock_run,ppg_tile,$(CHECK_CLOCK_DB_TILE))

check-clock-top: scripts/check_clock.tcl
	@echo "clock: ppg_top, $(CHECK_CLOCK_DB_TOP)"
	$(call clock_run,ppg_top,$(CHECK_CLOCK_DB_TOP))

# FLAT TIMING
# The top's netlist with every tile instance expanded into the routed tile's
# netlist and parasitics, each mode at each corner in a session of its own:
# with several corners loaded, latencies mix. Before the top is routed,
# FLAT_STAGE names a stage whose DEF gives the top's netlist, and the top's
# wires then have no parasitics. Up to FLAT_UNANNOTATED_LIMIT drivers with
# loads may lack parasitics.
FLAT_STAGE ?= final
FLAT_TIMEOUT ?= 600
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT := $(CHECKS)/flat
FLAT_TILES := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST := $(TOP)/final.v
FLAT_TOP_SPEF := $(TOP)/final.spef
else
FLAT_TOP_NETLIST := $(CHECKS)/ppg_top/$(FLAT_STAGE).v
FLAT_TOP_SPEF :=
endif

# $(call flat_inputs,TOP_NETLIST,TOP_SPEF,TILE_NETLIST,TILE_SPEF,TILES,SDC,LIMIT): the script's environment
flat_inputs = TOP_NETLIST=$(1) TOP_SPEF=$(2) TILE_NETLIST=$(3) TILE_SPEF=$(4) TILES="$(5)" SDC=$(6) \
    UNANNOTATED_LIMIT=$(7)
FLAT_INPUTS = $(call flat_inputs,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(TILE)/final.v,$(TILE)/final.spef,$\
    $(FLAT_TILES),constraints/ppg_top.sdc,$(FLAT_UNANNOTATED_LIMIT))

check-flat: scripts/flat_timing.tcl constraints/ppg_top.sdc
ifeq ($(FLAT_STAGE),final)
	$(call require,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF))
else
	@$(MAKE) --no-print-directory $(FLAT_TOP_NETLIST) CHECK_STAGE=$(FLAT_STAGE)
endif
	$(call require,$(TILE)/final.v $(TILE)/final.spef)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/$(FLAT_STAGE)_*.summary.txt
	@failed=0; \
	combined=$(FLAT)/$(FLAT_STAGE).summary.txt; \
	: > $$combined; \
	for mode in func capture shift; do \
	    for corner in $(CHECK_CORNERS); do \
	        report=$(FLAT)/$(FLAT_STAGE)_$${mode}_$$corner; \
	        echo "flat timing: $(FLAT_STAGE) top netlist, $$mode mode, $$corner"; \
	        clocks="clk ring_clk"; \
	        if [ $$mode = shift ]; then clocks="scan_clk0 scan_clk1 scan_clk2 scan_clk3"; fi; \
	        $(CHECK_RUN) $$report.log $(FLAT_TIMEOUT) env MODE=$$mode CORNER=$$corner REPORT=$$report \
	            CLOCKS="$$clocks" $(FLAT_INPUTS) $(CHECK_PNR_RUN) scripts/flat_timing.tcl || failed=1; \
	        for line in timing 'boundary setup' 'boundary hold'; do \
	            grep -h -m1 "^$$line" $$report.summary.txt 2>/dev/null; \
	        done; \
	        grep -h "^clock flat" $$report.summary.txt 2>/dev/null; \
	        grep -hE '^CHECK FAIL: (time-out|no result|exit status ([02-9]|[0-9]{2,}) )' $$report.log \
	            >> $$report.summary.txt; \
	        cat $$report.summary.txt >> $$combined; \
	    done; \
	done; \
	echo "flat timing: $$combined"; \
	exit $$failed

# BAD INPUTS
# Small cases under tests/cases: each unpatched case passes, and each patch
# plants one fault that the check must report in the words of the patch's
# first line.
CASES := $(CHECKS)/cases

# $(call case_copy,FOLDER,PATCH,COPY): the case folder with the patch applied
define case_copy
	@rm -rf $(3) && mkdir -p $(3) && cp -r $(1)/. $(3)/
	@patch -s -p1 -d $(3) < $(2) || { echo "CHECK FAIL: $(2) does not apply"; exit 1; }
endef

expect_of = $(shell sed -n 's/^expect: //p' $(1))

check-cases: check-cases-scan check-cases-xprop check-cases-layout check-cases-flat check-cases-dac-ports \
             check-cases-drop check-cases-top-area check-cases-dropin check-cases-grades check-cases-pin-keepout \
             check-cases-run

SCAN_CASE := tests/cases/scan

# $(call scan_case_run,COPY,LEVEL,LOG[,EXPECT]): chains and scan simulation of a case folder
define scan_case_run
	@$(PYTHON) scripts/scan_chains.py tile $(1)/tile_chains.txt $(1)/tile.spec > /dev/null
	$(if $(filter top,$(2)),@$(PYTHON) scripts/scan_chains.py top $(1)/top_chains.txt $(1)/tile_chains.txt \
	    $(1)/top.v $(1)/top.spec > /dev/null)
	$(call scan_files,$(1)/$(2).f,$(1)/tile.v $(if $(filter top,$(2)),$(1)/top.v) $(SCAN_BENCH) \
	    tb/scan/ppg_scan_$(2)_tb.sv)
	@$(CHECK_RUN) $(if $(4),--expect '$(4)') $(3) 300 $(call check_sim,$(1)/$(2).f,ppg_scan_$(2)_tb) \
	    +chains=$(1)/$(2).spec $(5)
endef

check-case-scan-good: $(CELL_MODELS)
	@echo "case: scan, tile and top as generated"
	@rm -rf $(CASES)/scan/good && mkdir -p $(CASES)/scan/good && cp -r $(SCAN_CASE)/. $(CASES)/scan/good/
	$(call scan_case_run,$(CASES)/scan/good,tile,$(CASES)/scan/good/tile.log)
	$(call scan_case_run,$(CASES)/scan/good,top,$(CASES)/scan/good/top.log)

check-cases-scan: check-case-scan-good
	@echo "case: scan, clocks running at a scan_en change"
	$(call scan_case_run,$(CASES)/scan/good,tile,$(CASES)/scan/good/unparked.log,failed chains: 2 3 4 5,+unparked)
	@echo "case: scan, $(SCAN_CASE)/tile_extra_inverter.patch"
	$(call case_copy,$(SCAN_CASE),$(SCAN_CASE)/tile_extra_inverter.patch,$(CASES)/scan/inverter)
	$(call scan_case_run,$(CASES)/scan/inverter,tile,$(CASES)/scan/inverter/tile.log,$(call expect_of,$(SCAN_CASE)/tile_extra_inverter.patch))
	@echo "case: scan, $(SCAN_CASE)/tile_long_chain.patch"
	$(call case_copy,$(SCAN_CASE),$(SCAN_CASE)/tile_long_chain.patch,$(CASES)/scan/long)
	$(call scan_case_run,$(CASES)/scan/long,tile,$(CASES)/scan/long/tile.log,$(call expect_of,$(SCAN_CASE)/tile_long_chain.patch))
	@echo "case: scan, $(SCAN_CASE)/tile_no_capture.patch"
	$(call case_copy,$(SCAN_CASE),$(SCAN_CASE)/tile_no_capture.patch,$(CASES)/scan/capture)
	$(call scan_case_run,$(CASES)/scan/capture,tile,$(CASES)/scan/capture/tile.log,$(call expect_of,$(SCAN_CASE)/tile_no_capture.patch))
	@echo "case: scan, $(SCAN_CASE)/tile_unread_line.patch"
	$(call case_copy,$(SCAN_CASE),$(SCAN_CASE)/tile_unread_line.patch,$(CASES)/scan/unread)
	@$(CHECK_RUN) --expect '$(call expect_of,$(SCAN_CASE)/tile_unread_line.patch)' $(CASES)/scan/unread/chains.log 60 \
	    $(PYTHON) scripts/scan_chains.py tile $(CASES)/scan/unread/tile_chains.txt $(CASES)/scan/unread/tile.spec
	@echo "case: scan, $(SCAN_CASE)/top_lane_order.patch"
	$(call case_copy,$(SCAN_CASE),$(SCAN_CASE)/top_lane_order.patch,$(CASES)/scan/order)
	@$(CHECK_RUN) --expect '$(call expect_of,$(SCAN_CASE)/top_lane_order.patch)' $(CASES)/scan/order/chains.log 60 \
	    $(PYTHON) scripts/scan_chains.py top $(CASES)/scan/order/top_chains.txt $(CASES)/scan/order/tile_chains.txt \
	    $(CASES)/scan/order/top.v $(CASES)/scan/order/top.spec

check-cases-xprop: $(RVT_MODELS)
	@echo "case: four-state reset, tests/cases/xprop/sine_without_reset.patch"
	@rm -rf $(CASES)/xprop && mkdir -p $(CASES)/xprop && cp -r rtl $(CASES)/xprop/
	@patch -s -p1 -d $(CASES)/xprop < tests/cases/xprop/sine_without_reset.patch \
	    || { echo "CHECK FAIL: tests/cases/xprop/sine_without_reset.patch does not apply"; exit 1; }
	$(call xprop_run,$(CASES)/xprop/rtl,tile,$(CASES)/xprop/tile.log,$(call expect_of,tests/cases/xprop/sine_without_reset.patch))

LAYOUT_CASE := tests/cases/layout
LAYOUT_PATCHES := $(sort $(wildcard $(LAYOUT_CASE)/*.patch))

# $(call cells_case,COPY): the cell shares of a case folder
cells_case = $(PYTHON) scripts/check_cells.py --def $(1)/tile.def --lef $(KIT_CELL_LEFS) --flow-dir $(1)/flow/tile \
    --stage place --hold-prefix $(HOLD_BUFFER_PREFIX) --tile

check-cases-layout:
	@echo "case: cells, $(LAYOUT_CASE) as generated"
	@$(CHECK_RUN) $(CASES)/layout/good.log 60 $(call cells_case,$(LAYOUT_CASE))
	@for patch in $(LAYOUT_PATCHES); do \
	    copy=$(CASES)/layout/$$(basename $$patch .patch); \
	    echo "case: cells, $$patch"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(LAYOUT_CASE)/. $$copy/; \
	    patch -s -p1 -d $$copy < $$patch || { echo "CHECK FAIL: $$patch does not apply"; exit 1; }; \
	    $(CHECK_RUN) --expect "$$(sed -n 's/^expect: //p' $$patch)" $$copy.log 60 \
	        $(call cells_case,$$copy) || exit 1; \
	done
	@echo "case: clock, $(LAYOUT_CASE)/tile.def has no tree"
	@$(CHECK_RUN) --expect "no clock tree yet" $(CASES)/layout/clock.log $(CHECK_TIMEOUT) \
	    env DESIGN=ppg_tile OUT=$(TILE) DB=$(LAYOUT_CASE)/tile.def MODE=func CORNER=SS REPORT_DIR=$(CASES)/layout \
	    $(CHECK_PNR_RUN) scripts/check_clock.tcl

# DAC PORTS
# Sign-off's port-buffer check reads the tile as a timing view. This one
# reads both layouts and the tile's abstract: each top DAC port is its
# landing pin in the notch, joined to its tile's pin alone (by a routed wire
# once routed), the notch is obstructed beyond the landing pins, and each
# tile DAC port is driven by a buffer.
check-dac-ports: scripts/check_dac_ports.py
	$(call require,$(TOP)/$(CHECK_STAGE).def $(TILE)/$(CHECK_STAGE).def $(TILE)/ppg_tile.lef)
	@$(CHECK_RUN) $(CHECKS)/ppg_top/dac_ports_$(CHECK_STAGE).log 120 \
	    $(PYTHON) scripts/check_dac_ports.py $(if $(filter final,$(CHECK_STAGE)),--routed) \
	    $(TOP)/$(CHECK_STAGE).def $(TILE)/$(CHECK_STAGE).def $(TILE)/ppg_tile.lef

DAC_CASE := tests/cases/dac_ports
DAC_CASE_FILES = $(1)/top.def $(1)/tile.def $(1)/tile.lef

check-cases-dac-ports: scripts/check_dac_ports.py
	@echo "case: DAC ports, $(DAC_CASE) as generated"
	@$(CHECK_RUN) $(CASES)/dac_ports/good.log 60 $(PYTHON) scripts/check_dac_ports.py --routed \
	    $(call DAC_CASE_FILES,$(DAC_CASE))
	@for patch in $(sort $(wildcard $(DAC_CASE)/*.patch)); do \
	    copy=$(CASES)/dac_ports/$$(basename $$patch .patch); \
	    echo "case: DAC ports, $$patch"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(DAC_CASE)/. $$copy/; \
	    patch -s -p1 -d $$copy < $$patch || { echo "CHECK FAIL: $$patch does not apply"; exit 1; }; \
	    $(CHECK_RUN) --expect "$$(sed -n 's/^expect: //p' $$patch)" $$copy.log 60 \
	        $(PYTHON) scripts/check_dac_ports.py --routed $(call DAC_CASE_FILES,$$copy) || exit 1; \
	done

# DIE AREA AND SPINE OF THE TOP
# The top's die area from its final DEF against the floorplan's target, and
# the share of the spine's rows that the top's own cells fill. The case is
# the generated top of tests/cases/top_area, once as it is and once with the
# die of the earlier floorplan.
TOP_AREA_LIMIT := 102000
TOP_AREA_CASE := tests/cases/top_area
TOP_AREA_CASE_LEFS = $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(1)/ppg_tile.lef

check-top-area: scripts/check_top_area.py
	$(call require,$(TOP)/final.def $(TILE)/ppg_tile.lef)
	@$(CHECK_RUN) $(CHECKS)/ppg_top/top_area.log 120 $(PYTHON) scripts/check_top_area.py $(TOP)/final.def \
	    --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(TILE)/ppg_tile.lef --max-die-area $(TOP_AREA_LIMIT)
	@grep -hE '^(die|spine|utilization):' $(CHECKS)/ppg_top/top_area.log

check-cases-top-area: scripts/check_top_area.py
	@echo "case: top area, $(TOP_AREA_CASE) as generated"
	@$(CHECK_RUN) $(CASES)/top_area/good.log 60 $(PYTHON) scripts/check_top_area.py $(TOP_AREA_CASE)/top.def \
	    --lef $(call TOP_AREA_CASE_LEFS,$(TOP_AREA_CASE)) --max-die-area $(TOP_AREA_LIMIT)
	@for patch in $(sort $(wildcard $(TOP_AREA_CASE)/*.patch)); do \
	    copy=$(CASES)/top_area/$$(basename $$patch .patch); \
	    echo "case: top area, $$patch"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(TOP_AREA_CASE)/. $$copy/; \
	    patch -s -p1 -d $$copy < $$patch || { echo "CHECK FAIL: $$patch does not apply"; exit 1; }; \
	    $(CHECK_RUN) --expect "$$(sed -n 's/^expect: //p' $$patch)" $$copy.log 60 \
	        $(PYTHON) scripts/check_top_area.py $$copy/top.def --lef $(call TOP_AREA_CASE_LEFS,$$copy) \
	        --max-die-area $(TOP_AREA_LIMIT) || exit 1; \
	done

# DROP OF BOTH LEVELS
# The sum over both levels is made from sign-off's reports by make signoff.
# Its case: a tile and top within the limit, and a top whose VSS drop
# takes the sum over it at 1.25 times the power.
DROP_CASE := tests/cases/drop_budget

check-cases-drop: scripts/drop_budget.py
	@echo "case: drop of both levels, within the limit"
	@$(CHECK_RUN) $(CASES)/drop/good.log 60 $(PYTHON) scripts/drop_budget.py \
	    case=$(DROP_CASE)/tile/report.json,$(DROP_CASE)/top/report.json
	@echo "case: drop of both levels, the top's VSS drop too high"
	@$(CHECK_RUN) --expect "case VSS: 3.12% at 1.25 times the power" $(CASES)/drop/high.log 60 \
	    $(PYTHON) scripts/drop_budget.py case=$(DROP_CASE)/tile/report.json,$(DROP_CASE)/top_high/report.json

FLAT_CASE := tests/cases/flat
FLAT_CASE_PATCHES := $(sort $(wildcard $(FLAT_CASE)/*.patch))

# $(call flat_case,FOLDER,LOG[,EXPECT]): flat timing of a case folder, functional mode at SS
flat_case = $(CHECK_RUN) $(if $(3),--expect "$(3)") $(2) 120 env MODE=func CORNER=SS CLOCKS=clk REPORT=$(basename $(2)) \
    $(call flat_inputs,$(1)/top.v,$(1)/top.spef,$(1)/tile.v,$(1)/tile.spef,u_lane0 u_lane1,$(1)/top.sdc,0) \
    $(CHECK_PNR_RUN) scripts/flat_timing.tcl

check-cases-flat:
	@echo "case: flat timing, $(FLAT_CASE) as generated"
	@$(call flat_case,$(FLAT_CASE),$(CASES)/flat/good.log)
	@for patch in $(FLAT_CASE_PATCHES); do \
	    copy=$(CASES)/flat/$$(basename $$patch .patch); \
	    echo "case: flat timing, $$patch"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(FLAT_CASE)/. $$copy/; \
	    patch -s -p1 -d $$copy < $$patch || { echo "CHECK FAIL: $$patch does not apply"; exit 1; }; \
	    $(call flat_case,$$copy,$$copy.log,$$(sed -n 's/^expect: //p' $$patch)) || exit 1; \
	done

# A check that cannot run fails: a time limit, a simulator that is missing,
# and a stage whose DEF is missing
check-cases-run: $(RVT_MODELS)
	@echo "case: time limit of 0.1 s on the top's four-state simulation"
	@rm -rf $(CASES)/run && mkdir -p $(CASES)/run
	@printf '%s\n' $(RVT_MODELS) $(wildcard rtl/*.v) $(XPROP_BENCH) tb/ppg_tb_pkg.sv tb/fakeram_256x64.v \
	    tb/xprop/ppg_xprop_top_tb.sv > $(CASES)/run/top.f
	@$(CHECK_RUN) --expect "time-out" $(CASES)/run/timeout.log 0.1 $(call check_sim,$(CASES)/run/top.f,ppg_xprop_top_tb)
	@echo "case: no simulator"
	@$(CHECK_RUN) --expect "exit status 127" $(CASES)/run/tool.log 120 \
	    $(MAKE) --no-print-directory check-case-scan-good SIM=$(CASES)/run/no-simulator
	@echo "case: no DEF of stage missing_stage"
	@$(CHECK_RUN) --expect "No rule to make target '$(TILE)/missing_stage.def'" $(CASES)/run/def.log 60 \
	    $(MAKE) --no-print-directory check-cells-tile CHECK_STAGE=missing_stage

# DROP-IN OF A SPEED GRADE
# A speed grade keeps the outlines, pins and bumps of the 1.0 GHz grade, whose
# abstracts and bumps of release 1.1 are tabled in doc/dropin. A grade's
# hand-off abstracts and its top's bumps are held to those tables.
DROPIN := doc/dropin
DROPIN_CASE := tests/cases/dropin

# $(call dropin_run,LOG,PAIRS[,EXPECT]): the drop-in comparison of GRADE=REFERENCE pairs
dropin_run = $(CHECK_RUN) $(if $(3),--expect "$(3)") $(1) 120 $(PYTHON) scripts/check_dropin.py compare $(2)

check-dropin: scripts/check_dropin.py
	$(call require,$(HANDOFF)/lef/ppg_tile.lef $(HANDOFF)/lef/ppg_top.lef $(TOP)/bumps.toml)
	@$(call dropin_run,$(CHECKS)/dropin.log,$\
	    $(HANDOFF)/lef/ppg_tile.lef=$(DROPIN)/ppg_tile.pins.txt $\
	    $(HANDOFF)/lef/ppg_top.lef=$(DROPIN)/ppg_top.pins.txt $(TOP)/bumps.toml=$(DROPIN)/ppg_top.bumps.txt)
	@grep -hE '^drop-in: .* differences?$$' $(CHECKS)/dropin.log

dropin_case = $(1)/tile.lef=$(1)/tile.pins.txt $(1)/bumps.toml=$(1)/bumps.txt

check-cases-dropin: scripts/check_dropin.py
	@echo "case: drop-in, $(DROPIN_CASE) as generated"
	@$(call dropin_run,$(CASES)/dropin/good.log,$(call dropin_case,$(DROPIN_CASE)))
	@for patch in $(sort $(wildcard $(DROPIN_CASE)/*.patch)); do \
	    copy=$(CASES)/dropin/$$(basename $$patch .patch); \
	    echo "case: drop-in, $$patch"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(DROPIN_CASE)/. $$copy/; \
	    patch -s -p1 -d $$copy < $$patch || { echo "CHECK FAIL: $$patch does not apply"; exit 1; }; \
	    $(call dropin_run,$$copy.log,$(call dropin_case,$$copy),$$(sed -n 's/^expect: //p' $$patch)) || exit 1; \
	done

# END-OF-LINE KEEP-OUT AT THE TILE'S BOUNDARY PINS
# A wire landing end-on on a boundary pin of the tile's abstract must find
# no obstruction in the end-of-line keep-out that the kit's technology LEF
# gives the pin's layer (scripts/check_pin_keepout.py). The notch is the
# tile's top-right quarter, and its pins stand two tracks back from its
# edges. The bad inputs are release 1.2's abstracts of both grades, cut down
# (tests/cases/pin_keepout), and a technology file without the rule.
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
PIN_KEEPOUT_CASE := tests/cases/pin_keepout
pin_keepout_run = $(CHECK_RUN) $(if $(3),--expect "$(3)") $(1) 120 $(PYTHON) scripts/check_pin_keepout.py \
    $(if $(4),$(4),$(KIT_TECH_LEF)) $(2) --notch 0.5,0.5 --reach 0.1

check-pin-keepout: scripts/check_pin_keepout.py $(TILE)/ppg_tile.lef
	@$(call pin_keepout_run,$(CHECKS)/pin_keepout.log,$(TILE)/ppg_tile.lef)
	@grep -h '^pin keep-out:' $(CHECKS)/pin_keepout.log

check-cases-pin-keepout: scripts/check_pin_keepout.py
	@echo "case: pin keep-out, release 1.2's tile abstract of the 1.0 GHz grade"
	@$(call pin_keepout_run,$(CASES)/pin_keepout/release12.log,$(PIN_KEEPOUT_CASE)/release12_ppg_tile.lef,$\
	    ppg_tile ring_in_data[1] M5 from the south)
	@echo "case: pin keep-out, release 1.2's tile abstract of the 1.1 GHz grade"
	@$(call pin_keepout_run,$(CASES)/pin_keepout/release12_1100.log,$(PIN_KEEPOUT_CASE)/release12_ppg_tile_1100.lef,$\
	    ppg_tile scan_out[6] M5 from the south)
	@echo "case: pin keep-out, a technology file without the rule"
	@$(call pin_keepout_run,$(CASES)/pin_keepout/no_rule.log,$(PIN_KEEPOUT_CASE)/release12_ppg_tile.lef,$\
	    no LEF58_EOLKEEPOUT rule,$(PIN_KEEPOUT_CASE)/release12_ppg_tile.lef)

# DESIGN FILES OF THE SPEED GRADES
# A grade's design file is the one place of its period: it must be the 1.0
# GHz grade's file in everything else.
GRADES := 1100
GRADES_CASE := tests/cases/grades

check-grades: scripts/check_grades.py
	@$(CHECK_RUN) $(CHECKS)/grades.log 60 $(PYTHON) scripts/check_grades.py \
	    $(foreach grade,$(GRADES),designs/ppg_tile.json=designs/ppg_tile_$(grade).json \
	        designs/ppg_top.json=designs/ppg_top_$(grade).json)
	@grep -h '^grade:' $(CHECKS)/grades.log

check-cases-grades: scripts/check_grades.py
	@echo "case: grades, $(GRADES_CASE) as generated"
	@$(CHECK_RUN) $(CASES)/grades/good.log 60 $(PYTHON) scripts/check_grades.py \
	    $(GRADES_CASE)/base.json=$(GRADES_CASE)/grade.json
	@for patch in $(sort $(wildcard $(GRADES_CASE)/*.patch)); do \
	    copy=$(CASES)/grades/$$(basename $$patch .patch); \
	    echo "case: grades, $$patch"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(GRADES_CASE)/. $$copy/; \
	    patch -s -p1 -d $$copy < $$patch || { echo "CHECK FAIL: $$patch does not apply"; exit 1; }; \
	    $(CHECK_RUN) --expect "$$(sed -n 's/^expect: //p' $$patch)" $$copy.log 60 \
	        $(PYTHON) scripts/check_grades.py $$copy/base.json=$$copy/grade.json || exit 1; \
	done
