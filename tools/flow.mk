# TOOLS
SYNTH   ?= gatesyn
PNR     ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Synthesis may not map scan flops or clock gates of its own; the gates that
# the RTL instantiates stay.
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDFH*_ASAP7* ICG*_ASAP7*

# Synthesis weighs timing and area (balanced), or area first (area).
SYNTH_GOAL ?= balanced

# $(call run_synthesis,TOP,FILES,SDC,OUTDIR). With SYNTH_CORE_PERIOD set,
# synthesis reads the constraints with that core period (ps) in place of
# CORE_PERIOD, which every later step keeps.
define run_synthesis
mkdir -p $(4)
$(if $(SYNTH_CORE_PERIOD),CORE_PERIOD=$(SYNTH_CORE_PERIOD)) SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' \
SYNTH_LIBS='$(SYNTH_LIBS)' \
SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_GOAL=$(SYNTH_GOAL) \
NUM_CORES=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH) --run-record $(4)/run.json tools/synth.tcl $(4) > $(4)/synth.log 2>&1 \
  || { tail -30 $(4)/synth.log; exit 1; }
grep -E 'FLOW-04|PROOF-001|BASE-009' $(4)/synth.log || true
endef

# LAYOUT
# The stock flow, with the place-and-route tool in place of OpenROAD and the
# synthesized netlist in place of its own synthesis. After detailed routing
# the router's own stricter check runs and its finish step mends what it
# finds (route_finish.tcl).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
         WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
         FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) \
         OPENROAD_EXE=$(PNR) PNR_TOOL=laypnr \
         SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
         POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_finish.tcl \
         NUM_CORES=$(FLOW_THREADS)

# $(call run_layout_script,SCRIPT,LOG): a script of our own on a saved stage
define run_layout_script
$(PNR) -exit -no_init $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# The reference is the RTL as word-level cells, without the scan outputs that
# the RTL ties low; the netlist copy drops them too. Both lie one folder below
# the checker's real working folder, which it needs.
# $(call run_equivalence,TOP,FILES,NETLIST,STAGES,FOLDER)
define run_equivalence
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(LAYOUT_SLOW_LIBS),--lib $(lib)) \
  --remove-port scan_out -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
cp $(3) $(5)/in/net.v
cp -r $(4) $(5)/in/stages
sed -e 's|@TOP@|$(1)|g' \
    -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(LAYOUT_SLOW_LIBS)))'|" \
    tools/eqcheck.yaml > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -15 eqcheck.log; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
