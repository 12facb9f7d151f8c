# Hornell-PPG build. Every result goes to build/ from committed files.
#
#   make                 every level through placement, with reports and pictures
#   make tile-synth      synthesis of the lane tile (build/ppg_tile/synth.v)
#   make tile-orders     tile cell counts at ORDER 2 to 5 (build/ppg_tile/orders.txt)
#   make tile-floorplan  L, notch, scan flops, taps, grid and pins (floorplan.odb/.def)
#   make tile-stitch     first placement and scan chains (stitch.odb/.def, chains.txt)
#   make tile-place      timed placement, its timing in every mode and its picture
#   make tile-abstract   the tile's views for the top (tile-views: routed LEF, Liberty, netlist, SPEF)
#   make top-synth, top-floorplan, top-stitch, top-place    the same for the top
#   make tile-power      power of the tile's netlist at SS and TT, default activity
#   make ci-flow         the tile through placement, held to its constraints in every mode
#   make ci              every check of a landing, from a clean build, with a summary
#   make signoff         both levels to GDS, their whole sign-off, both shift workloads
#                        and every project check on the final layouts, with a summary
#   make handoff         the hand-off views of both levels in build/handoff; make
#                        check-views reads them back against the layouts and flat timing
#   make doc-tables      the documents' generated tables and drop maps, after make signoff
#   make check-selftest  the floorplan check on its own test inputs, each planted fault failing
#   make clean           removes build/ppg_tile and build/ppg_top
#
# GRADE=1100 gives each of these for the 1.1 GHz speed grade instead, in
# build/ppg_tile_1100, build/ppg_top_1100 and the like, beside the 1.0 GHz
# grade's folders. A grade's clock period is written only in its design file
# (designs/ppg_tile_1100.json and designs/ppg_top_1100.json), which the
# constraints read.
#
# A stage reruns when the content of one of its inputs or its command changes,
# not when a date does: each stage has a sum file of its inputs, which is
# rewritten only when the sum changes.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all FORCE clean ci-flow tile-power tile-synth tile-orders tile-floorplan tile-stitch tile-place \
        tile-abstract top-synth top-floorplan top-stitch top-place

# SPEED GRADE
GRADE ?=
export GRADE
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TILE_NAME := ppg_tile$(GRADE_SUFFIX)
TOP_NAME := ppg_top$(GRADE_SUFFIX)
TILE := build/$(TILE_NAME)
TOP := build/$(TOP_NAME)
TILE_DESIGN := designs/$(TILE_NAME).json
TOP_DESIGN := designs/$(TOP_NAME).json

# The top's flow reads the tile's views of the same grade
export TILE_DIR := $(TILE)
MODES := func capture shift
ORDERS := 2 3 4 5

RTL := $(sort $(wildcard rtl/*.v))
FLOW_COMMON := flow/kit.tcl flow/procs.tcl tools/tools.mk
SCAN_SCRIPTS := scripts/scan_swap.tcl scripts/scan_stitch.tcl

# $(call stamp,WORDS): sum of the prerequisites' contents and the words
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call layout,LEVEL_DIR,DESIGN,SCRIPT,LOG): one layout step
define layout
	@echo "layout: $(3)"
	DESIGN=$(2) OUT=$(1) $(PNR_RUN) $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

all: tile-place top-place

FORCE:

# LANE TILE

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-stitch: $(TILE)/stitch.odb
tile-place: $(TILE)/place.odb $(foreach mode,$(MODES),$(TILE)/place_$(mode).summary.txt) $(TILE)/place.png
tile-abstract: tile-views

$(TILE)/synth.sum: $(RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN) FORCE
	$(call stamp,$(SYNTH_RUN) ppg_tile $(THREADS))

$(TILE)/synth.v: $(TILE)/synth.sum
	@echo "synthesis: ppg_tile"
	@rm -f $@
	$(SYNTH_RUN) ppg_tile $(TILE) $(THREADS) > $(TILE)/synth.log 2>&1 || { tail -30 $(TILE)/synth.log; exit 1; }

tile-orders: $(TILE)/orders.txt

$(TILE)/order%/synth.sum: $(RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN) FORCE
	$(call stamp,$(SYNTH_RUN) ppg_tile $(THREADS) $*)

$(TILE)/order%/synth.v: $(TILE)/order%/synth.sum
	@echo "synthesis: ppg_tile at ORDER $*"
	@rm -f $@
	$(SYNTH_RUN) ppg_tile $(@D) $(THREADS) $* > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(TILE)/orders.txt: $(foreach order,$(ORDERS),$(TILE)/order$(order)/synth.v)
	@for order in $(ORDERS); do \
	    awk -v order=$$order '/_ASAP7_75t_/ { count += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	        / cells$$/ && !area { area = $$2 } \
	        END { printf "ORDER %s  cells %6d  area %8.1f um2  SLVT %4.1f%%\n", order, count, area, 100 * slvt / count }' \
	        $(TILE)/order$$order/synth_cells.txt; \
	done | tee $@

$(TILE)/floorplan.sum: $(TILE)/synth.v flow/tile/floorplan.tcl $(SCAN_SCRIPTS) $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/tile/floorplan.tcl)

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(call layout,$(TILE),ppg_tile,flow/tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/stitch.sum: $(TILE)/floorplan.odb flow/tile/stitch.tcl $(SCAN_SCRIPTS) $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/tile/stitch.tcl)

$(TILE)/stitch.odb: $(TILE)/stitch.sum
	$(call layout,$(TILE),ppg_tile,flow/tile/stitch.tcl,$(TILE)/stitch.log)

$(TILE)/place.sum: $(TILE)/stitch.odb flow/tile/place.tcl $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/tile/place.tcl)

$(TILE)/place.odb: $(TILE)/place.sum
	$(call layout,$(TILE),ppg_tile,flow/tile/place.tcl,$(TILE)/place.log)

# Netlist of the placement, for the equivalence check
$(TILE)/netlist.sum: $(TILE)/place.odb scripts/write_netlist.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PNR_RUN) scripts/write_netlist.tcl)

$(TILE)/place.v: $(TILE)/netlist.sum
	$(call layout,$(TILE),ppg_tile,scripts/write_netlist.tcl,$(TILE)/netlist.log)

$(TILE)/equiv.sum: $(TILE)/place.v $(TILE)/synth.v $(RTL) $(EQUIV_JOB) tools/tools.mk flow/kit.tcl FORCE
	$(call stamp,$(EQUIV) ppg_tile $(THREADS) $(EQUIV_WALL_S))

$(TILE)/equiv/verdict.txt: $(TILE)/equiv.sum
	$(call equiv_check,$(TILE),ppg_tile)

tile-power: $(TILE)/synth_power_ss.txt $(TILE)/synth_power_tt.txt

$(TILE)/power.sum: $(TILE)/synth.v flow/power.tcl $(FLOW_COMMON) constraints/ppg_tile.sdc $(TILE_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/power.tcl SS TT)

$(TILE)/synth_power_ss.txt $(TILE)/synth_power_tt.txt &: $(TILE)/power.sum
	@for corner in SS TT; do \
	    echo "power: ppg_tile at $$corner"; \
	    CORNER=$$corner DESIGN=ppg_tile OUT=$(TILE) $(PNR_RUN) flow/power.tcl > $(TILE)/power_$$corner.log 2>&1 \
	        || { tail -20 $(TILE)/power_$$corner.log; exit 1; }; \
	done

# TOP

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-stitch: $(TOP)/stitch.odb
top-place: $(TOP)/place.odb $(foreach mode,$(MODES),$(TOP)/place_$(mode).summary.txt) $(TOP)/place.png

$(TOP)/synth.sum: $(RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON) constraints/ppg_top.sdc $(TOP_DESIGN) FORCE
	$(call stamp,$(SYNTH_RUN) ppg_top $(THREADS))

$(TOP)/synth.v: $(TOP)/synth.sum
	@echo "synthesis: ppg_top"
	@rm -f $@
	$(SYNTH_RUN) ppg_top $(TOP) $(THREADS) > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }

$(TOP)/floorplan.sum: $(TOP)/synth.v $(TILE)/ppg_tile.lef $(TILE)/ppg_tile_SS.lib flow/top/floorplan.tcl $(SCAN_SCRIPTS) $(FLOW_COMMON) constraints/ppg_top.sdc $(TOP_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/top/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call layout,$(TOP),ppg_top,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/stitch.sum: $(TOP)/floorplan.odb $(TILE)/ppg_tile.lef $(TILE)/ppg_tile_SS.lib flow/top/stitch.tcl $(SCAN_SCRIPTS) $(FLOW_COMMON) constraints/ppg_top.sdc $(TOP_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/top/stitch.tcl)

$(TOP)/stitch.odb: $(TOP)/stitch.sum
	$(call layout,$(TOP),ppg_top,flow/top/stitch.tcl,$(TOP)/stitch.log)

$(TOP)/place.sum: $(TOP)/stitch.odb $(TILE)/ppg_tile.lef $(TILE)/ppg_tile_SS.lib flow/top/place.tcl $(FLOW_COMMON) constraints/ppg_top.sdc $(TOP_DESIGN) FORCE
	$(call stamp,$(PNR_RUN) flow/top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.sum
	$(call layout,$(TOP),ppg_top,flow/top/place.tcl,$(TOP)/place.log)

# REPORTS AND PICTURES, BOTH LEVELS

# $(call reports,LEVEL_DIR,DESIGN): timing of the placement in every mode, and its picture
define reports
$(1)/timing.sum: $(1)/place.odb flow/report.tcl $(FLOW_COMMON) constraints/$(2).sdc designs/$(notdir $(1)).json FORCE
	$$(call stamp,$$(PNR_RUN) flow/report.tcl $(MODES))

$(foreach mode,$(MODES),$(1)/place_$(mode).summary.txt) &: $(1)/timing.sum
	@for mode in $(MODES); do \
	    echo "timing: $(2) placed, $$$$mode mode"; \
	    STAGE=place MODE=$$$$mode DESIGN=$(2) OUT=$(1) $$(PNR_RUN) flow/report.tcl \
	        > $(1)/report_$$$$mode.log 2>&1 || { tail -30 $(1)/report_$$$$mode.log; exit 1; }; \
	    grep '^timing' $(1)/report_$$$$mode.log; \
	done

$(1)/image.sum: $(1)/place.odb flow/image.tcl flow/kit.tcl FORCE
	$$(call stamp,$$(VIEW_RUN) flow/image.tcl)

$(1)/place.png: $(1)/image.sum
	@echo "picture: $$@"
	DESIGN=$(2) OUT=$(1) STAGE=place $$(VIEW_RUN) flow/image.tcl > $(1)/image.log 2>&1 || { tail -20 $(1)/image.log; exit 1; }
endef

$(eval $(call reports,$(TILE),ppg_tile))
$(eval $(call reports,$(TOP),ppg_top))

# CI FLOW
# The tile through global placement, failing on an unconstrained endpoint
# (check_setup), a constraint that matches nothing, an illegal macro or an
# unconnected supply, in every mode.
ci-flow: $(TILE)/place.odb
	@status=0; \
	for log in $(TILE)/floorplan.log $(TILE)/stitch.log $(TILE)/place.log; do \
	    if grep -E 'STA-0366|STA-0349|STA-0363|STA-0471|STA-3294|not found\.|does nothing' $$log; then \
	        echo "CHECK FAIL: a constraint matches nothing ($$log)"; status=1; \
	    fi; \
	done; \
	for mode in $(MODES); do \
	    STAGE=place MODE=$$mode DESIGN=ppg_tile OUT=$(TILE) $(PNR_RUN) flow/check.tcl \
	        > $(TILE)/check_$$mode.log 2>&1 || status=1; \
	    grep -E 'CHECK (PASS|FAIL)' $(TILE)/check_$$mode.log || { tail -20 $(TILE)/check_$$mode.log; status=1; }; \
	    if grep -E 'STA-0366|STA-0349|STA-0363|STA-0471|STA-3294|not found\.|does nothing' $(TILE)/check_$$mode.log; then \
	        echo "CHECK FAIL: a constraint matches nothing in $$mode mode"; status=1; \
	    fi; \
	done; \
	exit $$status

# CHECKS OF A LANDING
# make ci runs these steps in order and stops at the first that fails. The
# sign-off checks are the words of CI_SIGNOFF_CHECKS. The two levels' runs
# go side by side, each on half the cores.
SIGNOFF := signoff
SIGNOFF_THREADS := 7
CI_SIGNOFF_CHECKS := lock design bench coverage mutants
CI_STEPS := ci-signoff ci-flow ci-equiv ci-early ci-floorplan check-selftest
.PHONY: ci $(CI_STEPS) ci-signoff-tile ci-signoff-top ci-early-tile ci-early-top ci-top-flow \
        check-floorplan check-floorplan-tile check-floorplan-top ci-commands

empty :=
comma := ,
space := $(empty) $(empty)

# $(call signoff_run,CONFIG,OUT,OPTIONS): a sign-off run; FAIL and ERROR fail
# the step, and so does a run that prints no verdict
define signoff_run
	@mkdir -p $(dir $(2))
	$(SIGNOFF) run $(1) $(3) -j $(SIGNOFF_THREADS) --out $(2) > $(2).log 2>&1; tail -25 $(2).log
	@verdict=$$(grep '^SIGNOFF ' $(2).log | tail -1); \
	case "$$verdict" in \
	    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) ;; \
	    *) echo "sign-off $(1): $${verdict:-no verdict}"; exit 1 ;; \
	esac
endef

ci-signoff:
	$(MAKE) --no-print-directory -j 2 ci-signoff-tile ci-signoff-top

ci-signoff-tile:
	$(call signoff_run,signoff/ppg_tile.toml,build/signoff/ci_tile,--only $(subst $(space),$(comma),$(CI_SIGNOFF_CHECKS)))

ci-signoff-top:
	$(call signoff_run,signoff/ppg_top.toml,build/signoff/ci_top,--only $(subst $(space),$(comma),$(CI_SIGNOFF_CHECKS)))

ci-equiv: $(TILE)/equiv/verdict.txt

# The top through routing to GDS, its bump feed points against the sign-off
# configuration, and its DAC ports at their landing pins. make signoff runs
# these; CI leaves them out, since the top's layout needs the routed tile.
ci-top-flow: $(TOP)/final.odb $(TOP)/final.gds
	$(MAKE) --no-print-directory check-bumps check-dac-ports CHECK_STAGE=final

# Sign-off's early checks of both levels, side by side: the tile on its
# placement, the top on its synthesized netlist with the tile as a black box
ci-early:
	$(MAKE) --no-print-directory -j 2 ci-early-tile ci-early-top

ci-early-tile: $(TILE)/place.odb
	$(call signoff_run,signoff/ppg_tile.toml,build/signoff/ci_tile_early,--early $(TILE)/place.def)

ci-early-top: $(TOP)/synth.v
	$(call signoff_run,signoff/ppg_top.toml,build/signoff/ci_top_early,--early $(TOP)/synth.v)

# Floorplan and scan targets of the placed levels, against the flow's own
# settings. CI holds the tile to them, and the speed grades' design files to
# the 1.0 GHz grade's; make signoff holds both levels.
ci-floorplan: check-floorplan-tile check-grades

check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/place.odb
	python3 scripts/check_floorplan.py tile $(TILE)/place.def --flow flow/tile --chains $(TILE)/chains_traced.txt

check-floorplan-top: $(TOP)/place.odb $(TILE)/ppg_tile.lef
	python3 scripts/check_floorplan.py top $(TOP)/place.def --flow flow/top --lef $(TILE)/ppg_tile.lef

check-selftest:
	bash scripts/check_selftest.sh

# SIGN-OFF OF BOTH LEVELS
# Every level from its sources to GDS and views, the whole sign-off of the
# tile and then of the top, which reads the tile's verdict, the shift
# workload's power and drop at both levels, and every project check on the
# final layouts. Each whole run must give SIGNOFF PASS and each shift run
# must pass its power and ir checks. One whole sign-off runs at a time. The
# steps all run, and the summary's last line is the count.
#
# With RELEASE=1 the tile's whole run is its release run, which must pass,
# and a release run of the top follows the rest in a folder of its own. The
# top's ordinary run stays, since only it may write the record that the
# release run compares with.
SIGNOFF_STEPS := signoff-tile signoff-tile-shift signoff-top signoff-top-shift signoff-checks \
    $(if $(RELEASE),signoff-top-release)
SIGNOFF_RELEASE := $(if $(RELEASE),--release)
.PHONY: signoff $(SIGNOFF_STEPS) signoff-top-release

# $(call signoff_pass,CONFIG,OUT,OPTIONS): a whole sign-off run that must pass
define signoff_pass
	@mkdir -p $(dir $(2))
	$(SIGNOFF) run $(1) $(3) -j $(SIGNOFF_THREADS) --out $(2) > $(2).log 2>&1; tail -25 $(2).log
	@verdict=$$(grep '^SIGNOFF ' $(2).log | tail -1); \
	case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    *) echo "sign-off $(1): $${verdict:-no verdict}, not PASS"; exit 1 ;; \
	esac
endef

# $(call signoff_only,CONFIG,OUT,CHECKS): a partial run whose checks must all pass
define signoff_only
	@mkdir -p $(dir $(2))
	$(SIGNOFF) run $(1) --only $(3) -j $(SIGNOFF_THREADS) --out $(2) > $(2).log 2>&1; tail -12 $(2).log
	@verdict=$$(grep '^SIGNOFF ' $(2).log | tail -1); \
	case "$$verdict" in \
	    "SIGNOFF PARTIAL"*) ;; \
	    *) echo "sign-off $(1): $${verdict:-no verdict}"; exit 1 ;; \
	esac; \
	if grep -E '^(FAIL|ERROR) ' $(2).log; then echo "sign-off $(1): a check failed"; exit 1; fi
endef

SIGNOFF_SUMMARY := build/signoff/summary$(GRADE_SUFFIX).txt

signoff:
	@rm -f $(SIGNOFF_SUMMARY); mkdir -p build/signoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-18s %-4s %6d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "=== summary"; \
	cat $(SIGNOFF_SUMMARY); \
	echo "$$(grep -c ' pass ' $(SIGNOFF_SUMMARY)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-tile: tile-final
	$(call signoff_pass,signoff/$(TILE_NAME).toml,build/signoff/$(TILE_NAME),$(SIGNOFF_RELEASE))

# The top counts each tile at the tile's own shift power, which the
# tile's shift run gives
TILE_SHIFT_POWER := build/signoff/$(TILE_NAME)_shift.power.toml

signoff-tile-shift: tile-final
	$(call signoff_only,signoff/$(TILE_NAME)_shift.toml,build/signoff/$(TILE_NAME)_shift,power$(comma)ir)
	$(PYTHON) scripts/macro_power.py ppg_tile build/signoff/$(TILE_NAME)_shift/report.json $(TILE_SHIFT_POWER)

signoff-top: top-final
	$(call signoff_pass,signoff/$(TOP_NAME).toml,build/signoff/$(TOP_NAME),--record)

# The release run's verdict is recorded as printed; a FAIL fails the step
signoff-top-release: top-final
	$(call signoff_pass,signoff/$(TOP_NAME).toml,build/signoff/$(TOP_NAME)_release,--release)

signoff-top-shift: top-final
	$(call require,$(TILE_SHIFT_POWER))
	$(call signoff_only,signoff/$(TOP_NAME)_shift.toml,build/signoff/$(TOP_NAME)_shift,power$(comma)ir)

# Project checks on the final layouts, their bad inputs, the floorplan and
# bump checks, and the drop of both levels added together
signoff-checks: top-final
	@status=0; \
	for target in checks check-cases check-bumps check-floorplan check-top-area check-selftest; do \
	    $(MAKE) --no-print-directory $$target CHECK_STAGE=final || status=1; \
	done; \
	$(PYTHON) scripts/drop_budget.py \
	    functional=build/signoff/$(TILE_NAME)/report.json,build/signoff/$(TOP_NAME)/report.json \
	    shift=build/signoff/$(TILE_NAME)_shift/report.json,build/signoff/$(TOP_NAME)_shift/report.json || status=1; \
	exit $$status

# GENERATED TABLES OF THE DOCUMENTS
# The DAC pin table from the final layout, and the power figures and drop
# maps from the runs of make signoff
.PHONY: doc-tables
doc-tables:
	$(call require,$(TOP)/final.def $(TILE)/ppg_tile.lef)
	$(PYTHON) scripts/dac_pin_table.py --def $(TOP)/final.def --lef $(TILE)/ppg_tile.lef --out doc/dac_pins.rst \
	    --grade "1.0 GHz=designs/ppg_tile.json,signoff/ppg_tile.limits.toml" \
	    --grade "1.1 GHz=designs/ppg_tile_1100.json,signoff/ppg_tile_1100.limits.toml"
	$(PYTHON) scripts/drop_map.py --tile build/signoff/ppg_tile --tile-shift build/signoff/ppg_tile_shift \
	    --top build/signoff/ppg_top --top-shift build/signoff/ppg_top_shift \
	    --top-shift-tiles $(TILE_SHIFT_POWER) --out doc

# Commands that CI takes from the machine
ci-commands:
	@echo $(SYNTH) $(PNR) $(EQUIV) $(SIGNOFF)

# A fresh build for the flow's steps, then each step with its time; the last
# line is the count that CI judges. The sign-off step needs only the sources
# and runs beside the others, which follow one another; its output comes
# after theirs.
CI_CHAIN := $(filter-out ci-signoff,$(CI_STEPS))
ci:
	@rm -rf $(TILE) $(TOP) build/check_selftest build/ci-signoff.log build/ci-signoff.result
	@mkdir -p build
	@( start=$$(date +%s); \
	   if $(MAKE) --no-print-directory ci-signoff > build/ci-signoff.log 2>&1; then result=pass; else result=FAIL; fi; \
	   echo "$$result $$(($$(date +%s) - start))" > build/ci-signoff.result ) & \
	passed=0; failed=0; summary=""; count=0; \
	for step in $(CI_CHAIN); do \
	    count=$$((count + 1)); \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    summary="$$summary$$(printf '%-16s %-4s %5d s' $$step $$result $$(($$(date +%s) - start)))\n"; \
	    if [ $$result = FAIL ]; then break; fi; \
	done; \
	index=0; \
	for step in $(CI_CHAIN); do \
	    index=$$((index + 1)); \
	    if [ $$index -gt $$count ]; then summary="$$summary$$(printf '%-16s not run' $$step)\n"; fi; \
	done; \
	wait; \
	echo "=== ci-signoff"; \
	cat build/ci-signoff.log; \
	if [ -f build/ci-signoff.result ]; then read result seconds < build/ci-signoff.result; \
	else result=FAIL; seconds=0; fi; \
	if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	summary="$$(printf '%-16s %-4s %5d s' ci-signoff $$result $$seconds)\n$$summary"; \
	echo "=== summary"; \
	printf "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(TILE) $(TOP)
include scripts/checks.mk

include flow/tile.mk
include flow/top.mk
include flow/extraction.mk
include flow/handoff.mk
