# Tools of the flow and how they are called. The Makefile names steps only
# through these variables.

THREADS ?= 4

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

# Versions recorded in tools/README.rst
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(VIEW) -version
