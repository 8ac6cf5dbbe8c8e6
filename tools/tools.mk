# Tool commands, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_EXE    := $(shell command -v laypnr)
EQUIV_TOOL := eqcheck
SIMULATOR  := poppy

# The flow runs the layout tool in place of openroad.
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

# Synthesis of one level
# $(call synthesize,TOP,OUT_DIR,SOURCES,SDC,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_BLACKBOX='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(CELL_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }

# Layout scripts outside the flow
# $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# Equivalence of a placed netlist with the RTL
# $(call equivalence,TOP,DIR,NETLIST,SOURCES,BLACKBOXES,MACRO_LIBS,CLOCKS,SCAN_OUT)
equivalence = tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' \
  '$(SYNTH_LIBS)' $(THREADS) $(EQUIV_BUDGET)

# Equivalence of a netlist with its units kept apart, unit by unit and then the glue above them, and of the
# flat netlist against it
# $(call equivalence_units,TOP,DIR,NETLIST,SOURCES,BLACKBOXES,UNITS,PROVED_UNITS,PARAMETERS,MACRO_LIBS,FLAT)
equivalence_units = tools/equivalence_units.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)' '$(9)' \
  '$(SYNTH_LIBS)' $(THREADS) $(EQUIV_BUDGET) '$(10)'
