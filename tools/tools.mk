# Tools of the flow and how they are called. The Makefile names steps only
# through these variables.

# Pinned: every tool call gets this many threads, whatever the environment says.
THREADS := 4

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# words: TOP OUT_DIR THREADS [ORDER]
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# PICTURES (open tool)
VIEW := openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW) -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.yaml
# A proof of the tile takes seconds with the synthesis stages as hints; a
# broken netlist can search for many minutes, so the budget ends it early.
EQUIV_WALL_S := 300

# $(call equiv_check,LEVEL_DIR,TOP): proves LEVEL_DIR/place.v equal to the RTL
# in LEVEL_DIR/equiv. The reference is written from the RTL without scan_out,
# and the netlist's copy has scan_out turned into an inner wire. The checker
# refuses paths through links and inputs in its working folder, so it runs in
# the folder's real path with its inputs one folder below. Only exit 0 passes.
define equiv_check
	@echo "equivalence: $(2) placed netlist against the RTL"
	@rm -rf $(1)/equiv
	@mkdir -p $(1)/equiv/in
	$(SYNTH) ref --top $(2) $$(echo 'source flow/kit.tcl; foreach lib $$kit_libs(SS) {puts "--lib $$lib"}' | tclsh) \
	    --remove-port scan_out --threads $(THREADS) --findings $(1)/equiv/findings.txt \
	    -o $(1)/equiv/in/ref.v $(RTL) > $(1)/equiv/ref.log 2>&1 || { tail -20 $(1)/equiv/ref.log; exit 1; }
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	    $(1)/place.v > $(1)/equiv/in/net.v
	@if grep -Eq '^ *(output|input).*scan_out|^    scan_out[,)]' $(1)/equiv/in/net.v; then \
	    echo "equivalence: scan_out is still a port of the netlist's copy"; exit 1; fi
	cp -r $(1)/stages $(1)/equiv/in/stages
	sed -e 's|@TOP@|$(2)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	    -e "s|@LIBS@|$$(echo 'source flow/kit.tcl; puts [join $$kit_libs(SS) {, }]' | tclsh)|" \
	    $(EQUIV_JOB) > $(1)/equiv/job.yaml
	(cd "$$(realpath $(1)/equiv)" && $(EQUIV) --config job.yaml > run.log 2>&1); \
	    status=$$?; grep -h 'Verdict' $(1)/equiv/run.log || tail -5 $(1)/equiv/run.log; \
	    [ $$status -eq 0 ] || { echo "equivalence: exit $$status, only 0 passes"; exit 1; }
	grep -h 'Verdict' $(1)/equiv/run.log > $(1)/equiv/verdict.txt
endef

# Versions recorded in tools/README.rst
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(VIEW) -version
