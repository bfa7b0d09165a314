SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/platform.mk
include tools/tools.mk

ENGINE := cabac_engine
TOP := cabac_top
PYTHON ?= python3

PACKAGE_RTL := rtl/cabac_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
ENGINE_RTL ?= $(PACKAGE_RTL) $(COMMON_RTL) $(call packages_first,$(sort $(wildcard rtl/engine/*.sv)))
TOP_RTL ?= $(ENGINE_RTL) $(call packages_first,$(sort $(wildcard rtl/top/*.sv)))

ENGINE_DIR := build/$(ENGINE)
TOP_DIR := build/$(TOP)

.PHONY: all engine top synth ci clean-flow FORCE
all: engine top
ENGINE_CORNER_VIEWS := $(foreach corner,SS TT FF,$(ENGINE_DIR)/abstract/$(ENGINE)_$(corner).lib)
engine: $(ENGINE_DIR)/4_place.rpt $(ENGINE_DIR)/abstract/$(ENGINE).lef $(ENGINE_CORNER_VIEWS)
top: $(TOP_DIR)/4_place.rpt
synth: $(ENGINE_DIR)/1_synth/synth.v $(TOP_DIR)/1_synth/synth.v

# content stamps: a stamp is rewritten only when its inputs' content changes, so a stage
# is redone on a real change and not on a touched file
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(ENGINE_DIR)/1_synth/inputs.md5: $(ENGINE_RTL) constraints/$(ENGINE).sdc tools/synth.tcl FORCE
	$(call content_stamp,$(LIB_SLOW) $(MACRO_LIB_SLOW))

# synthesis reads a snapshot of the sources, which the equivalence reference shares
snapshot = rm -rf $(1) && mkdir -p $(1) && cp --parents $(2) $(1)/

$(ENGINE_DIR)/1_synth/synth.v: $(ENGINE_DIR)/1_synth/inputs.md5
	$(call snapshot,$(@D)/rtl,$(ENGINE_RTL))
	DESIGN=$(ENGINE) RTL_FILES="$(addprefix $(@D)/rtl/,$(ENGINE_RTL))" SDC_FILE=constraints/$(ENGINE).sdc SYNTH_BLACKBOX= \
	  SYNTH_OUT=$(@D) THREADS=$(THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log || true

$(TOP_DIR)/1_synth/inputs.md5: $(TOP_RTL) constraints/$(TOP).sdc tools/synth.tcl $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib FORCE
	$(call content_stamp,$(LIB_SLOW) $(MACRO_LIB_SLOW))

$(TOP_DIR)/1_synth/synth.v: $(TOP_DIR)/1_synth/inputs.md5
	$(call snapshot,$(@D)/rtl,$(TOP_RTL))
	DESIGN=$(TOP) RTL_FILES="$(addprefix $(@D)/rtl/,$(TOP_RTL))" SDC_FILE=constraints/$(TOP).sdc SYNTH_BLACKBOX=$(ENGINE) \
	  MACRO_LIB_SLOW="$(MACRO_LIB_SLOW) $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib" \
	  SYNTH_OUT=$(@D) THREADS=$(THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log || true

# engine layout through global placement
ENGINE_LAYOUT = DESIGN=$(ENGINE) SDC_FILE=constraints/$(ENGINE).sdc

LAYOUT_COMMON := flow/load.tcl flow/checks.tcl flow/supplies.tcl

$(ENGINE_DIR)/2_floorplan.md5: $(ENGINE_DIR)/1_synth/synth.v constraints/$(ENGINE).sdc $(LAYOUT_COMMON) \
  flow/floorplan_engine.tcl flow/$(ENGINE).tcl FORCE
	$(call content_stamp,$(MACRO_LEF))

$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/2_floorplan.md5
	$(ENGINE_LAYOUT) NETLIST=$(ENGINE_DIR)/1_synth/synth.v OUT=$(basename $@) \
	  $(PNR_RUN) flow/floorplan_engine.tcl > $(basename $@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(basename $@).log | head; exit 1; }

$(ENGINE_DIR)/3_scan.md5: $(ENGINE_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/scan_swap.tcl flow/$(ENGINE).tcl FORCE
	$(call content_stamp)

$(ENGINE_DIR)/3_scan.odb: $(ENGINE_DIR)/3_scan.md5
	$(ENGINE_LAYOUT) NETLIST=$(ENGINE_DIR)/1_synth/synth.v IN=$(ENGINE_DIR)/2_floorplan OUT=$(basename $@) \
	  $(PNR_RUN) flow/scan_swap.tcl > $(basename $@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(basename $@).log | head; exit 1; }

$(ENGINE_DIR)/4_place.md5: $(ENGINE_DIR)/3_scan.odb constraints/$(ENGINE).sdc $(LAYOUT_COMMON) flow/place.tcl \
  flow/scan_stitch.tcl flow/$(ENGINE).tcl FORCE
	$(call content_stamp)

$(ENGINE_DIR)/4_place.odb: $(ENGINE_DIR)/4_place.md5
	$(ENGINE_LAYOUT) IN=$(ENGINE_DIR)/3_scan OUT=$(basename $@) \
	  $(PNR_RUN) flow/place.tcl > $(basename $@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(basename $@).log | head; exit 1; }

$(ENGINE_DIR)/4_place.rpt: $(ENGINE_DIR)/4_place.odb flow/report.tcl
	$(ENGINE_LAYOUT) SIGNOFF_MODE=func IN=$(basename $<) OUT=$@ $(PNR_RUN) flow/report.tcl > $(basename $@)_report.log 2>&1

# engine views from the placed engine, one corner a session
$(ENGINE_DIR)/abstract/$(ENGINE).lef $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib &: $(ENGINE_DIR)/4_place.odb flow/abstract.tcl
	$(ENGINE_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=SS IN=$(ENGINE_DIR)/4_place OUT=$(ENGINE_DIR)/abstract \
	  $(PNR_RUN) flow/abstract.tcl > $(ENGINE_DIR)/abstract_SS.log 2>&1 || { grep -E "ERROR|Error" $(ENGINE_DIR)/abstract_SS.log | head; exit 1; }

$(ENGINE_DIR)/abstract/$(ENGINE)_TT.lib: $(ENGINE_DIR)/4_place.odb flow/abstract.tcl
	$(ENGINE_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=TT VIEW_LIBS="$(LIB_TYPICAL)" IN=$(ENGINE_DIR)/4_place OUT=$(@D) \
	  $(PNR_RUN) flow/abstract.tcl > $(ENGINE_DIR)/abstract_TT.log 2>&1

$(ENGINE_DIR)/abstract/$(ENGINE)_FF.lib: $(ENGINE_DIR)/4_place.odb flow/abstract.tcl
	$(ENGINE_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=FF VIEW_LIBS="$(LIB_FAST)" IN=$(ENGINE_DIR)/4_place OUT=$(@D) \
	  $(PNR_RUN) flow/abstract.tcl > $(ENGINE_DIR)/abstract_FF.log 2>&1

# equivalence of the placed engine with its RTL
EQUIV_DIR := $(ENGINE_DIR)/equiv
.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/in/netlist.v: $(ENGINE_DIR)/4_place.odb flow/netlist.tcl
	@mkdir -p $(@D)
	$(ENGINE_LAYOUT) SCAN_FREE=1 IN=$(basename $<) OUT=$@ $(PNR_RUN) flow/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

$(EQUIV_DIR)/in/reference.v: $(ENGINE_DIR)/1_synth/synth.v
	@mkdir -p $(@D)
	$(call equiv_reference,$(ENGINE),$@,$(addprefix $(ENGINE_DIR)/1_synth/rtl/,$(ENGINE_RTL))) > $(EQUIV_DIR)/reference.log 2>&1

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/reference.v tools/equiv.yaml.in
	rm -rf $(EQUIV_DIR)/in/hints && cp -r $(ENGINE_DIR)/1_synth/hints $(EQUIV_DIR)/in/hints
	$(call equiv_job,$(EQUIV_DIR)/job.yaml,$(ENGINE),clk,rst_n)
	$(call equiv_run,$(EQUIV_DIR))
	touch $@

# top layout through global placement, with the engine's abstract
ENGINE_VIEWS := $(ENGINE_DIR)/abstract/$(ENGINE).lef $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib
TOP_LAYOUT = DESIGN=$(TOP) SDC_FILE=constraints/$(TOP).sdc \
  BLOCK_LEF=$(ENGINE_DIR)/abstract/$(ENGINE).lef BLOCK_LIB=$(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib

$(TOP_DIR)/2_floorplan.md5: $(TOP_DIR)/1_synth/synth.v $(ENGINE_VIEWS) constraints/$(TOP).sdc $(LAYOUT_COMMON) \
  flow/floorplan_top.tcl flow/$(TOP).tcl FORCE
	$(call content_stamp)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.md5
	$(TOP_LAYOUT) NETLIST=$(TOP_DIR)/1_synth/synth.v OUT=$(basename $@) \
	  $(PNR_RUN) flow/floorplan_top.tcl > $(basename $@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(basename $@).log | head; exit 1; }

$(TOP_DIR)/3_scan.md5: $(TOP_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/scan_swap.tcl flow/$(TOP).tcl FORCE
	$(call content_stamp)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_scan.md5
	$(TOP_LAYOUT) NETLIST=$(TOP_DIR)/1_synth/synth.v IN=$(TOP_DIR)/2_floorplan OUT=$(basename $@) \
	  $(PNR_RUN) flow/scan_swap.tcl > $(basename $@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(basename $@).log | head; exit 1; }

$(TOP_DIR)/4_place.md5: $(TOP_DIR)/3_scan.odb constraints/$(TOP).sdc $(LAYOUT_COMMON) flow/place.tcl \
  flow/scan_stitch.tcl flow/$(TOP).tcl FORCE
	$(call content_stamp)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.md5
	$(TOP_LAYOUT) IN=$(TOP_DIR)/3_scan OUT=$(basename $@) \
	  $(PNR_RUN) flow/place.tcl > $(basename $@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(basename $@).log | head; exit 1; }

$(TOP_DIR)/4_place.rpt: $(TOP_DIR)/4_place.odb flow/report.tcl
	$(TOP_LAYOUT) SIGNOFF_MODE=func IN=$(basename $<) OUT=$@ $(PNR_RUN) flow/report.tcl > $(basename $@)_report.log 2>&1

# floorplan and scan targets
KIT_LEF := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
.PHONY: check-floorplan check-floorplan-top check-floorplan-bad
check-floorplan: $(ENGINE_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level engine --settings flow/$(ENGINE).tcl \
	  --start $(ENGINE_DIR)/3_scan.def --placed $(ENGINE_DIR)/4_place.def --chains $(ENGINE_DIR)/4_place_chains.txt \
	  --lef $(KIT_LEF)

check-floorplan-top: $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level top --settings flow/$(TOP).tcl \
	  --start $(TOP_DIR)/3_scan.def --placed $(TOP_DIR)/4_place.def --chains $(TOP_DIR)/4_place_chains.txt \
	  --lef $(KIT_LEF) $(ENGINE_DIR)/abstract/$(ENGINE).lef

# the check must fail on this case; the target passes only when it does
BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-bad:
	if $(PYTHON) scripts/check_floorplan.py --level engine --settings $(BAD_FLOORPLAN)/settings.tcl \
	  --start $(BAD_FLOORPLAN)/start.def --placed $(BAD_FLOORPLAN)/placed.def --chains $(BAD_FLOORPLAN)/chains.txt \
	  --lef $(KIT_LEF); then echo "the floorplan check passed a bad floorplan"; exit 1; fi

# sign-off runs of CI: the sources and bench of each level, and the constraints and taps
# before routing; mutants join with SIGNOFF_BENCH_CHECKS=lock,design,bench,mutants
SIGNOFF_BENCH_CHECKS ?= lock,design,bench
SIGNOFF_CORES ?= 4
.PHONY: signoff-lock bench-engine bench-top early-engine early-top
signoff-lock:
	signoff lock

bench-engine:
	signoff run signoff/$(ENGINE).toml --only $(SIGNOFF_BENCH_CHECKS) --out build/ci/$(ENGINE)_bench -j $(SIGNOFF_CORES)

bench-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_BENCH_CHECKS) --out build/ci/$(TOP)_bench -j $(SIGNOFF_CORES)

early-engine: $(ENGINE_DIR)/4_place.odb
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_DIR)/4_place.def --out build/ci/$(ENGINE)_early -j $(SIGNOFF_CORES)

early-top: $(TOP_DIR)/1_synth/synth.v $(ENGINE_CORNER_VIEWS)
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/1_synth/synth.v --out build/ci/$(TOP)_early -j $(SIGNOFF_CORES)

# pictures of each stage's DEF
.PHONY: images
images: $(foreach level,$(ENGINE_DIR) $(TOP_DIR),$(level)/2_floorplan.png $(level)/4_place.png)

%.png: %.def flow/image.tcl
	DEF=$< IMAGE=$@ EXTRA_LEF="$(wildcard $(ENGINE_DIR)/abstract/$(ENGINE).lef)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(basename $@)_image.log 2>&1

# ci, on every landing, with the sign-off benches beside the flow
.PHONY: ci ci-bench ci-flow
ci: signoff-lock check-floorplan-bad
	$(MAKE) -j2 ci-bench ci-flow

ci-bench:
	$(MAKE) bench-engine
	$(MAKE) bench-top

ci-flow:
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early-engine
	$(MAKE) early-top

FORCE:

clean-flow:
	rm -rf $(ENGINE_DIR) $(TOP_DIR)
