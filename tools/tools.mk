ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# thread counts are fixed so that runs repeat exactly
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# synthesis of one level
# $(call synthesize,top,sdc,output folder,rtl files,macro liberty files,black boxes,ungated instances,forwarded clocks)
# SYNTH_VT names the threshold flavours, RVT first, and SYNTH_HIERARCHY=units
# keeps the modules for a count of cells by unit
define synthesize
mkdir -p $(3)
SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_OUT='$(3)' SYNTH_RTL='$(4)' \
SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_UNGATED='$(7)' SYNTH_FORWARDED_CLOCKS='$(8)' \
SYNTH_VT='$(SYNTH_VT)' SYNTH_HIERARCHY='$(SYNTH_HIERARCHY)' SYNTH_THREADS=$(SYNTH_THREADS) \
$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }
endef

# equivalence of a layout's netlist with the RTL, in a real folder (the
# checker refuses paths through links) with its inputs one folder below
# $(call prove_equal,top,folder,rtl files,netlist,hints folder,clocks,constant inputs,removed outputs)
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
comma := ,
define prove_equal
rm -rf $(2) && mkdir -p $(2)/in
cp $(4) $(2)/in/net.v
$(GATESYN) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
  -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1
printf '%s\n' 'input_paths:' "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  'verilog_design1_top: $(1)' 'verilog_design2_top: $(1)' \
  "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  'mode: replace' 'golden_x: free' 'coarse_cells: true' 'clock_gates: as_enables' 'control_rule: off' \
  'clock: [$(subst $() ,$(comma) ,$(strip $(6)))]' 'constants: {$(7)}' 'ignored_cells: [TAPCELL*]' \
  "hints: ['$(5)']" 'threads: $(PNR_THREADS)' 'budget_wall_s: 1800' 'report_json: report.json' 'log_file: eqcheck.log' > $(2)/job.yaml
cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -n 20 $(2)/run.log; exit 1; }
tail -n 1 $(2)/run.log
endef

# the place-and-route flow, on the stock flow scripts
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the bound that a level's config.mk gives as CTS_SKEW_BOUND is passed on in
# the tree builder's arguments
PNR_CTS_ARGS = -max_skew $$(CTS_SKEW_BOUND)
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  PNR_CTS_ARGS='$(PNR_CTS_ARGS)'

# a script of the layout's own in one session
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)

endif
