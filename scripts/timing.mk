# flat timing and clock tree figures from each level's final netlist and extracted parasitics,
# as a whole sign-off run leaves them; SIGNOFF_OUT or the single paths point elsewhere
TIMING_DIR ?= build/checks/timing
SIGNOFF_OUT ?= build/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP)/layout/final.v
FLAT_ENGINE_NETLIST ?= $(SIGNOFF_OUT)/$(ENGINE)/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/$(TOP)/parasitics
FLAT_ENGINE_PARASITICS ?= $(SIGNOFF_OUT)/$(ENGINE)/parasitics
ENGINE_VIEW_DIR ?= $(ENGINE_DIR)/abstract
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
CLOCK_MODE ?= func
FLAT_DIR := $(TIMING_DIR)/flat
CLOCK_DIR := $(TIMING_DIR)/clock
FLAT_BAD_DIR := $(TIMING_DIR)/flat_bad
FLAT_CASES := tests/cases/flat_timing_bad/make_cases.py

.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad

# mode, corner, report, further variables
define flat_timing_run
TOP=$(TOP) ENGINE=$(ENGINE) NUM_ENGINES=$(NUM_ENGINES) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef ENGINE_SPEF=$(FLAT_ENGINE_PARASITICS)/$(2).spef \
  SDC_FILE=constraints/$(TOP).sdc ENGINE_SDC=constraints/$(ENGINE).sdc OUT=$(3) $(4) $(PNR_RUN) scripts/flat_timing.tcl
endef

FLAT_HEADER := flat mode   corner setup_slack setup_tns  hold_slack  hold_tns   across_setup across_hold (ps)

# every mode and corner is run, and the target fails if any run does
flat-timing:
	@mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$(FLAT_DIR)/$${mode}_$$corner; \
	  rm -f $$run.rpt; \
	  $(call flat_timing_run,$$mode,$$corner,$$run.rpt) > $$run.log 2>&1 || status=1; \
	  grep -E '^FLAT TIMING (PASS|FAIL)' $$run.log | tail -1 | sed "s|^|$$mode $$corner: |" || tail -5 $$run.log; \
	done; done; \
	{ echo "$(FLAT_HEADER)"; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -hE '^flat [a-z]+ +[A-Z]+ ' $(FLAT_DIR)/$${mode}_$$corner.rpt || echo "flat $$mode $$corner no result"; done; done; } \
	  | tee $(FLAT_DIR)/summary.txt; \
	exit $$status

# case, further variables, reason; each case must fail, and for its own reason
define flat_timing_fails
if $(call flat_timing_run,func,SS,$(FLAT_BAD_DIR)/$(1).rpt,$(2)) > $(FLAT_BAD_DIR)/$(1).log 2>&1; then \
  echo "flat timing passed the $(1) case"; exit 1; fi
grep -m1 'FLAT TIMING FAIL: $(3)' $(FLAT_BAD_DIR)/$(1).log || { tail -20 $(FLAT_BAD_DIR)/$(1).log; \
  echo "the $(1) case failed for another reason"; exit 1; }
endef

CUT_SPEF_REASON := [0-9]* loaded nets have no parasitics, [0-9]* at the top and [1-9][0-9]* in the engines

flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	$(PYTHON) $(FLAT_CASES) spef_cut $(FLAT_ENGINE_PARASITICS)/SS.spef $(FLAT_BAD_DIR)/engine_cut.spef
	$(PYTHON) $(FLAT_CASES) unlinked $(FLAT_TOP_NETLIST) $(FLAT_BAD_DIR)/top_unlinked.v
	$(call flat_timing_fails,spef_missing,TOP_SPEF=$(FLAT_BAD_DIR)/missing.spef,TOP_SPEF .* is missing)
	$(call flat_timing_fails,spef_cut,ENGINE_SPEF=$(FLAT_BAD_DIR)/engine_cut.spef,$(CUT_SPEF_REASON))
	$(call flat_timing_fails,unlinked,TOP_NETLIST=$(FLAT_BAD_DIR)/top_unlinked.v,link: )

# level, corner, table, the level's inputs
define clock_tree_run
CLOCK_LEVEL=$(1) FLAT_CORNER=$(2) OUT=$(3) SIGNOFF_MODE=$(CLOCK_MODE) ENGINE=$(ENGINE) NUM_ENGINES=$(NUM_ENGINES) \
  ENGINE_SDC=constraints/$(ENGINE).sdc $(4) $(PNR_RUN) scripts/clock_tree.tcl
endef

# each level's inputs at a corner; the top alone sees the engine through its Liberty view
clock_inputs_engine = TOP=$(ENGINE) TOP_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_SPEF=$(FLAT_ENGINE_PARASITICS)/$(1).spef \
  SDC_FILE=constraints/$(ENGINE).sdc
clock_inputs_top = TOP=$(TOP) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef \
  SDC_FILE=constraints/$(TOP).sdc BLOCK_LIB=$(ENGINE_VIEW_DIR)/$(ENGINE)_$(1).lib
clock_inputs_flat = TOP=$(TOP) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef \
  ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_SPEF=$(FLAT_ENGINE_PARASITICS)/$(1).spef SDC_FILE=constraints/$(TOP).sdc

clock-report:
	@mkdir -p $(CLOCK_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do for level in engine top flat; do \
	  run=$(CLOCK_DIR)/$${level}_$$corner; \
	  case $$level in \
	    engine) inputs="$(call clock_inputs_engine,$$corner)";; \
	    top) inputs="$(call clock_inputs_top,$$corner)";; \
	    flat) inputs="$(call clock_inputs_flat,$$corner)";; \
	  esac; \
	  env $$inputs $(call clock_tree_run,$$level,$$corner,$$run.txt) > $$run.log 2>&1 || \
	    { status=1; grep -h '^CLOCK TREE FAIL' $$run.log | tail -1 | sed "s|^|$$level $$corner: |"; }; \
	done; done; \
	{ for corner in $(FLAT_CORNERS); do for level in engine top flat; do \
	  grep -hv '^level ' $(CLOCK_DIR)/$${level}_$$corner.txt || echo "$$level $$corner no result"; done; done; } \
	  > $(CLOCK_DIR)/body.txt; \
	{ head -1 $(CLOCK_DIR)/engine_$(firstword $(FLAT_CORNERS)).txt 2>/dev/null || true; cat $(CLOCK_DIR)/body.txt; } \
	  | tee $(CLOCK_DIR)/clock_tree.txt; \
	rm $(CLOCK_DIR)/body.txt; \
	exit $$status

# one engine's clock pin on a data net must leave its flops reached by no clock
clock-report-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	$(PYTHON) $(FLAT_CASES) clock_on_data $(FLAT_TOP_NETLIST) $(FLAT_BAD_DIR)/top_clock_on_data.v
	if env $(call clock_inputs_flat,SS) TOP_NETLIST=$(FLAT_BAD_DIR)/top_clock_on_data.v \
	  $(call clock_tree_run,flat,SS,$(FLAT_BAD_DIR)/clock_on_data.txt) > $(FLAT_BAD_DIR)/clock_on_data.log 2>&1; then \
	  echo "the clock report passed an engine clocked from a data net"; exit 1; fi
	grep -m1 'CLOCK TREE FAIL: [0-9]* register clock pins are reached by no clock' $(FLAT_BAD_DIR)/clock_on_data.log \
	  || { tail -20 $(FLAT_BAD_DIR)/clock_on_data.log; echo "the engine clocked from a data net failed for another reason"; exit 1; }
