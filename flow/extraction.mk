# SIGN-OFF'S PARASITICS AND CONSTRAINTS OF A LEVEL
# The level's timing models, its hand-off SPEF and the read-back check all
# take sign-off's extraction, so that every view of a level comes from one
# set of parasitics. A whole run of the current layout serves, else a timing
# run of its own (build/signoff/views_NAME). The parasitics by corner and
# the constraints as sign-off read them, by mode and corner, are copied to
# build/NAME/signoff. NAME is the level's configuration, ppg_tile_1100 for
# the tile of the 1.1 GHz grade.
SIGNOFF_CORNERS := SS TT FF

# $(call signoff_extraction,NAME,DESIGN,INPUTS)
define signoff_extraction
build/$(1)/signoff.sum: $(3) constraints/$(2).sdc designs/$(1).json signoff/$(1).toml scripts/check_views.py FORCE
	$$(call stamp,$$(SIGNOFF) run --only slack $$(SIGNOFF_THREADS))

$(foreach corner,$(SIGNOFF_CORNERS),build/$(1)/signoff/$(corner).spef \
    $(foreach mode,$(MODES),build/$(1)/signoff/$(mode)_$(corner).sdc)) &: build/$(1)/signoff.sum
	@rm -rf build/$(1)/signoff && mkdir -p build/$(1)/signoff build/signoff
	@source=""; \
	for run in build/signoff/$(1) build/signoff/views_$(1); do \
	    if $$(PYTHON) scripts/check_views.py signoff $$$$run/report.json > /dev/null 2>&1; then source=$$$$run; break; fi; \
	done; \
	if [ -z "$$$$source" ]; then \
	    echo "sign-off: timing of $(1) on its layout, for its views"; \
	    $$(SIGNOFF) run signoff/$(1).toml --only slack -j $$(SIGNOFF_THREADS) --out build/signoff/views_$(1) \
	        > build/signoff/views_$(1).log 2>&1; \
	    grep '^SIGNOFF ' build/signoff/views_$(1).log; \
	    $$(PYTHON) scripts/check_views.py signoff build/signoff/views_$(1)/report.json || exit 1; \
	    source=build/signoff/views_$(1); \
	fi; \
	echo "views: $(1) parasitics and constraints from $$$$source"; \
	for corner in $(SIGNOFF_CORNERS); do \
	    cp $$$$source/parasitics/$$$$corner.spef build/$(1)/signoff/$$$$corner.spef || exit 1; \
	    for mode in $(MODES); do \
	        cp $$$$source/timing/$$$$mode/$$$$corner/effective.sdc build/$(1)/signoff/$$$${mode}_$$$$corner.sdc \
	            || exit 1; \
	    done; \
	done; \
	echo $$$$source > build/$(1)/signoff/source.txt
endef

$(eval $(call signoff_extraction,$(TILE_NAME),ppg_tile,$(TILE)/final.def $(TILE)/final.gds))
$(eval $(call signoff_extraction,$(TOP_NAME),ppg_top,$(TOP)/final.def $(TOP)/final.gds $(TILE)/ppg_tile.lef $(TILE)/final.gds \
    $(foreach corner,$(SIGNOFF_CORNERS),$(TILE)/ppg_tile_$(corner).lib)))
