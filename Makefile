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

# the top's registers share a clock gate by enable up to this many bits, each gate with its own
# tree, so that the free-running tree reaches few gates
TOP_CLOCK_GATE_MAX_BITS ?= 256

# the engine count is the top's RTL default, and both levels' outlines follow it
NUM_ENGINES := $(shell sed -n 's/^ *parameter int NUM_ENGINES = \([0-9]*\).*/\1/p' rtl/top/$(TOP).sv)

.PHONY: all engine top synth ci clean-flow FORCE
all: engine top
ENGINE_CORNER_VIEWS := $(foreach corner,SS TT FF,$(ENGINE_DIR)/abstract/$(ENGINE)_$(corner).lib)
engine: $(ENGINE_DIR)/4_place.rpt $(ENGINE_DIR)/6_2_detail_route.rpt $(ENGINE_DIR)/6_final.gds \
  $(ENGINE_DIR)/abstract/$(ENGINE).lef $(ENGINE_CORNER_VIEWS)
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
	$(call content_stamp,$(LIB_SLOW) $(MACRO_LIB_SLOW) TOP_CLOCK_GATE_MAX_BITS=$(TOP_CLOCK_GATE_MAX_BITS))

$(TOP_DIR)/1_synth/synth.v: $(TOP_DIR)/1_synth/inputs.md5
	$(call snapshot,$(@D)/rtl,$(TOP_RTL))
	DESIGN=$(TOP) RTL_FILES="$(addprefix $(@D)/rtl/,$(TOP_RTL))" SDC_FILE=constraints/$(TOP).sdc SYNTH_BLACKBOX=$(ENGINE) \
	  CLOCK_GATE_MAX_BITS=$(TOP_CLOCK_GATE_MAX_BITS) \
	  MACRO_LIB_SLOW="$(MACRO_LIB_SLOW) $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib" \
	  SYNTH_OUT=$(@D) THREADS=$(THREADS) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log || true

# engine layout through global placement
ENGINE_LAYOUT = DESIGN=$(ENGINE) SDC_FILE=constraints/$(ENGINE).sdc NUM_ENGINES=$(NUM_ENGINES)

LAYOUT_COMMON := flow/load.tcl flow/checks.tcl flow/supplies.tcl

$(ENGINE_DIR)/2_floorplan.md5: $(ENGINE_DIR)/1_synth/synth.v constraints/$(ENGINE).sdc $(LAYOUT_COMMON) \
  flow/floorplan_engine.tcl flow/$(ENGINE).tcl FORCE
	$(call content_stamp,$(MACRO_LEF) NUM_ENGINES=$(NUM_ENGINES))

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

# engine views from the final engine, one corner a session
$(ENGINE_DIR)/abstract.md5: $(ENGINE_DIR)/6_final.odb flow/abstract.tcl FORCE
	$(call content_stamp)

$(ENGINE_DIR)/abstract/$(ENGINE).lef $(ENGINE_DIR)/abstract/$(ENGINE).spef $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib &: \
  $(ENGINE_DIR)/abstract.md5
	$(ENGINE_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=SS IN=$(ENGINE_DIR)/6_final OUT=$(ENGINE_DIR)/abstract \
	  $(PNR_RUN) flow/abstract.tcl > $(ENGINE_DIR)/abstract_SS.log 2>&1 || { grep -E "ERROR|Error" $(ENGINE_DIR)/abstract_SS.log | head; exit 1; }

$(ENGINE_DIR)/abstract/$(ENGINE)_TT.lib: $(ENGINE_DIR)/abstract.md5
	$(ENGINE_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=TT VIEW_LIBS="$(LIB_TYPICAL)" IN=$(ENGINE_DIR)/6_final OUT=$(@D) \
	  $(PNR_RUN) flow/abstract.tcl > $(ENGINE_DIR)/abstract_TT.log 2>&1 || { grep -E "ERROR|Error" $(ENGINE_DIR)/abstract_TT.log | head; exit 1; }

$(ENGINE_DIR)/abstract/$(ENGINE)_FF.lib: $(ENGINE_DIR)/abstract.md5
	$(ENGINE_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=FF VIEW_LIBS="$(LIB_FAST)" IN=$(ENGINE_DIR)/6_final OUT=$(@D) \
	  $(PNR_RUN) flow/abstract.tcl > $(ENGINE_DIR)/abstract_FF.log 2>&1 || { grep -E "ERROR|Error" $(ENGINE_DIR)/abstract_FF.log | head; exit 1; }

# clock tree, repair behind it, routing and the final stage of either level, each stage judged
# before the next: level folder, layout variables, tree script, blocks to merge into the GDS
define layout_stages
$(1)/5_1_cts.md5: $(1)/4_place.odb $$(LAYOUT_COMMON) flow/$(3).tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/5_1_cts.odb: $(1)/5_1_cts.md5
	$$($(2)) IN=$(1)/4_place OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/$(3).tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/5_2_cts_repair.md5: $(1)/5_1_cts.odb constraints/$$(notdir $(1)).sdc $$(LAYOUT_COMMON) flow/cts_repair.tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/5_2_cts_repair.odb: $(1)/5_2_cts_repair.md5
	$$($(2)) TWO_CORNERS=1 IN=$(1)/5_1_cts OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/cts_repair.tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/6_1_global_route.md5: $(1)/5_2_cts_repair.odb constraints/$$(notdir $(1)).sdc $$(LAYOUT_COMMON) flow/global_route.tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/6_1_global_route.odb: $(1)/6_1_global_route.md5
	$$($(2)) TWO_CORNERS=1 IN=$(1)/5_2_cts_repair OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/global_route.tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/6_2_detail_route.md5: $(1)/6_1_global_route.odb constraints/$$(notdir $(1)).sdc $$(LAYOUT_COMMON) flow/detail_route.tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/6_2_detail_route.odb: $(1)/6_2_detail_route.md5
	$$($(2)) TWO_CORNERS=1 IN=$(1)/6_1_global_route OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/detail_route.tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/6_3_eco.md5: $(1)/6_2_detail_route.odb constraints/$$(notdir $(1)).sdc $$(LAYOUT_COMMON) flow/eco.tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/6_3_eco.odb: $(1)/6_3_eco.md5
	$$($(2)) SIGNOFF_MODE=func TWO_CORNERS=1 IN=$(1)/6_2_detail_route OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/eco.tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/6_4_vt.md5: $(1)/6_3_eco.odb constraints/$$(notdir $(1)).sdc $$(LAYOUT_COMMON) flow/vt_recovery.tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/6_4_vt.odb: $(1)/6_4_vt.md5
	$$($(2)) SIGNOFF_MODE=func TWO_CORNERS=1 IN=$(1)/6_3_eco OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/vt_recovery.tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/6_final.md5: $(1)/6_4_vt.odb $$(LAYOUT_COMMON) flow/final.tcl flow/$$(notdir $(1)).tcl FORCE
	$$(call content_stamp)

$(1)/6_final.odb: $(1)/6_final.md5
	$$($(2)) IN=$(1)/6_4_vt OUT=$$(basename $$@) \
	  $$(PNR_RUN) flow/final.tcl > $$(basename $$@).log 2>&1 || { grep -E "FAIL|ERROR|Error" $$(basename $$@).log | head; exit 1; }

$(1)/6_final.gds: $(1)/6_final.odb flow/gds_merge.py $(4)
	$$(GDS_MERGE) -rd def_file=$$(basename $$<).def -rd top=$$(notdir $(1)) -rd out=$$@ $$(if $(4),-rd blocks="$(4)") \
	  > $$(basename $$@)_gds.log 2>&1 || { tail -5 $$(basename $$@)_gds.log; exit 1; }

# reports behind the tree time the propagated clocks against the SDC read again
$(1)/5_%.rpt: $(1)/5_%.odb flow/report.tcl
	$$($(2)) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 TWO_CORNERS=1 IN=$$(basename $$<) OUT=$$@ \
	  $$(PNR_RUN) flow/report.tcl > $$(basename $$@)_report.log 2>&1

$(1)/6_1_global_route.rpt: $(1)/6_1_global_route.odb flow/report.tcl
	$$($(2)) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 TWO_CORNERS=1 PARASITICS=global_routing IN=$$(basename $$<) OUT=$$@ \
	  $$(PNR_RUN) flow/report.tcl > $$(basename $$@)_report.log 2>&1

$(1)/6_3_eco.rpt: $(1)/6_3_eco.odb flow/report.tcl
	$$($(2)) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 TWO_CORNERS=1 PARASITICS=extracted IN=$$(basename $$<) OUT=$$@ \
	  $$(PNR_RUN) flow/report.tcl > $$(basename $$@)_report.log 2>&1

$(1)/6_2_detail_route.rpt: $(1)/6_2_detail_route.odb flow/report.tcl
	$$($(2)) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 TWO_CORNERS=1 PARASITICS=extracted IN=$$(basename $$<) OUT=$$@ \
	  $$(PNR_RUN) flow/report.tcl > $$(basename $$@)_report.log 2>&1

# the globally routed level with its clock buffers and then its hold buffers highlighted
$(1)/6_1_global_route.png: $(1)/6_1_global_route.odb flow/image.tcl
	DEF=$$(basename $$<).def IMAGE=$$(basename $$@)_full.png IMAGE_VIEW=cells IMAGE_WIDTH=3200 IMAGE_HIGHLIGHT="clkbuf_* hold*" \
	  EXTRA_LEF="$(5)" $$(IMAGE_RUN) > $$(basename $$@)_image.log 2>&1
	convert $$(basename $$@)_full.png -resize 800x $$@

$(1)/6_final.png: $(1)/6_final.odb flow/image.tcl
	DEF=$$(basename $$<).def IMAGE=$$(basename $$@)_full.png IMAGE_VIEW=cells IMAGE_WIDTH=3200 EXTRA_LEF="$(5)" \
	  $$(IMAGE_RUN) > $$(basename $$@)_image.log 2>&1
	convert $$(basename $$@)_full.png -resize 800x $$@
endef

# the memories have no drawn layout in the kit, so their cells stay empty in the GDS
GDS_MERGE = klayout -zz -r flow/gds_merge.py -rd tech_file=$(KLAYOUT_TECH) -rd lefs="$(abspath $(KIT_LEF) $(wildcard $(ENGINE_DIR)/abstract/$(ENGINE).lef))" \
  -rd gds="$(CELL_GDS)" -rd empty='fake(ram|regfile)_.*'

$(eval $(call layout_stages,$(ENGINE_DIR),ENGINE_LAYOUT,cts,,))
$(eval $(call layout_stages,$(TOP_DIR),TOP_LAYOUT,cts_top,$(ENGINE_DIR)/6_final.gds,$(ENGINE_DIR)/abstract/$(ENGINE).lef))

.PHONY: engine-cts engine-route engine-final top-cts top-route top-final
engine-cts: $(ENGINE_DIR)/5_1_cts.rpt $(ENGINE_DIR)/5_2_cts_repair.rpt
engine-route: engine-cts $(ENGINE_DIR)/6_1_global_route.rpt $(ENGINE_DIR)/6_1_global_route.png $(ENGINE_DIR)/6_2_detail_route.rpt
engine-final: engine-route $(ENGINE_DIR)/6_3_eco.rpt $(ENGINE_DIR)/6_final.gds $(ENGINE_DIR)/6_final.png
top-cts: $(TOP_DIR)/5_1_cts.rpt $(TOP_DIR)/5_2_cts_repair.rpt
top-route: top-cts $(TOP_DIR)/6_1_global_route.rpt $(TOP_DIR)/6_1_global_route.png $(TOP_DIR)/6_2_detail_route.rpt
top-final: top-route $(TOP_DIR)/6_3_eco.rpt $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png

# hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
HANDOFF_DIR := build/handoff
TOP_CORNER_VIEWS := $(foreach corner,SS TT FF,$(TOP_DIR)/abstract/$(TOP)_$(corner).lib)

$(TOP_DIR)/abstract.md5: $(TOP_DIR)/6_final.odb flow/abstract.tcl $(ENGINE_CORNER_VIEWS) FORCE
	$(call content_stamp)

$(TOP_DIR)/abstract/$(TOP).lef $(TOP_DIR)/abstract/$(TOP).spef $(TOP_DIR)/abstract/$(TOP)_SS.lib &: $(TOP_DIR)/abstract.md5
	$(TOP_LAYOUT) TIMING_VIEW=1 VIEW_CORNER=SS IN=$(TOP_DIR)/6_final OUT=$(TOP_DIR)/abstract \
	  $(PNR_RUN) flow/abstract.tcl > $(TOP_DIR)/abstract_SS.log 2>&1 || { grep -E "ERROR|Error" $(TOP_DIR)/abstract_SS.log | head; exit 1; }

$(TOP_DIR)/abstract/$(TOP)_%.lib: $(TOP_DIR)/abstract.md5
	$(TOP_LAYOUT) BLOCK_LIB=$(ENGINE_DIR)/abstract/$(ENGINE)_$*.lib TIMING_VIEW=1 VIEW_CORNER=$* \
	  VIEW_LIBS="$(if $(filter TT,$*),$(LIB_TYPICAL),$(LIB_FAST))" IN=$(TOP_DIR)/6_final OUT=$(@D) \
	  $(PNR_RUN) flow/abstract.tcl > $(TOP_DIR)/abstract_$*.log 2>&1 || { grep -E "ERROR|Error" $(TOP_DIR)/abstract_$*.log | head; exit 1; }

# a level's hand-off folder; the kit has one set of extraction rules, so one SPEF serves every corner
HANDOFF_VIEWS = $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1)_func.sdc $(1)_shift.sdc
HANDOFF_FILES = $(1).gds $(call HANDOFF_VIEWS,$(1)) $(1).v $(1)_physical.v $(1).spef $(1).chains
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(call HANDOFF_FILES,$(1)))

# a comment on a view's first line, the writer's stamp, gives way to the script that wrote the
# view: source, script, comment marks
define restamp
@mkdir -p $(@D)
{ echo '$(strip $(3) generated by $(2) in make handoff $(4))'; sed '1{/^\(#\|\/\*\)/d}' $(1); } > $@
endef

# the chain files are named in the scan section further down, so their prerequisites are expanded
# a second time, once the whole Makefile is read
.SECONDEXPANSION:

# level, its layout variables, its chain file variable
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: build/$(1)/abstract/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/%.lef: build/$(1)/abstract/%.lef
	$$(call restamp,$$<,flow/abstract.tcl,#)

$(HANDOFF_DIR)/$(1)/%.lib: build/$(1)/abstract/%.lib
	$$(call restamp,$$<,flow/abstract.tcl,/*,*/)

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: build/$(1)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$($(2)) IN=build/$(1)/6_final OUT=$$(@D)/$(1) $$(PNR_RUN) flow/handoff_netlist.tcl > $(HANDOFF_DIR)/logs/$(1)_netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_netlist.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: build/$(1)/6_final.odb flow/write_sdc.tcl constraints/$(1).sdc
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$($(2)) SIGNOFF_MODE=$$* IN=build/$(1)/6_final OUT=$$@.raw \
	  $$(PNR_RUN) flow/write_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log; exit 1; }
	$$(call restamp,$$@.raw,flow/write_sdc.tcl,#)
	rm $$@.raw

# the chain file holds the md5 of the netlist that the scan rules read, and that must be the
# hand-off netlist
$(HANDOFF_DIR)/$(1)/$(1).chains: $$$$($(3)) $(HANDOFF_DIR)/$(1)/$(1).v
	@test "$$$$(sed -n 's/^netlist //p' $$<)" = "$$$$(md5sum < $(HANDOFF_DIR)/$(1)/$(1).v | cut -c1-32)" \
	  || { echo "$$< describes another netlist than $(HANDOFF_DIR)/$(1)/$(1).v"; exit 1; }
	cp $$< $$@
endef

$(eval $(call handoff_level,$(ENGINE),ENGINE_LAYOUT,ENGINE_CHAINS))
$(eval $(call handoff_level,$(TOP),TOP_LAYOUT,TOP_CHAINS))

# the views are read back before the manifest, which is written last
.PHONY: handoff handoff-check handoff-check-bad handoff-timing views
handoff: $(call handoff_files,$(ENGINE)) $(call handoff_files,$(TOP))
	$(MAKE) --no-print-directory handoff-check
	for level in $(ENGINE) $(TOP); do \
	  $(PYTHON) scripts/handoff_manifest.py --level $$level --database build/$$level/6_final.odb \
	    --out $(HANDOFF_DIR)/$$level/manifest.txt $(call handoff_files,$${level}); \
	done
	@for level in $(ENGINE) $(TOP); do echo "$$level:"; ls $(HANDOFF_DIR)/$$level; done

# the small text views are committed with the manifests, from the last make handoff
VIEWS_DIR := views
views:
	for level in $(ENGINE) $(TOP); do \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp $(addprefix $(HANDOFF_DIR)/$${level}/,$(call HANDOFF_VIEWS,$${level}) manifest.txt) $(VIEWS_DIR)/$$level/; \
	done

# each view read back by a tool that did not write it: the Liberty, netlist, parasitics and
# constraints by the timer, the LEF and GDS by KLayout, and the physical netlist by OpenROAD
# against the kit's LEF; every read runs, and the target fails if any did
READ_BACK_DIR ?= $(HANDOFF_DIR)
READ_BACK_OUT ?= $(HANDOFF_DIR)/read_back
READ_BACK_LEVELS ?= $(ENGINE) $(TOP)
STA_RUN = sta -no_init -no_splash -exit
OPENROAD_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# level, options of the layout reader, further variables of the netlist reads
define read_back_level
LEVEL=$(1) VIEW_DIR=$(READ_BACK_DIR)/$(1) OUT=$(READ_BACK_OUT)/$(1)_liberty.txt \
  $(STA_RUN) scripts/read_back_liberty.tcl > $(READ_BACK_OUT)/$(1)_liberty.log 2>&1 || status=1; \
$(LAYOUT_PYTHON) scripts/read_back_layout.py --level $(1) --lef $(READ_BACK_DIR)/$(1)/$(1).lef --gds $(READ_BACK_DIR)/$(1)/$(1).gds \
  --pins $(READ_BACK_OUT)/$(1)_liberty.txt.pins --empty 'fake(ram|regfile)_' $(2) > $(READ_BACK_OUT)/$(1)_layout.log 2>&1 || status=1; \
for mode in func shift; do \
  LEVEL=$(1) SIGNOFF_MODE=$$mode VIEW_DIR=$(READ_BACK_DIR)/$(1) OUT=$(READ_BACK_OUT)/$(1)_$$mode.txt $(3) \
    $(STA_RUN) scripts/read_back_netlist.tcl > $(READ_BACK_OUT)/$(1)_$$mode.log 2>&1 || status=1; \
done; \
LEVEL=$(1) VIEW_DIR=$(READ_BACK_DIR)/$(1) LOGICAL_REPORT=$(READ_BACK_OUT)/$(1)_func.txt $(3) \
  $(OPENROAD_RUN) scripts/read_back_physical.tcl > $(READ_BACK_OUT)/$(1)_physical.log 2>&1 || status=1;
endef

handoff-check:
	@rm -rf $(READ_BACK_OUT) && mkdir -p $(READ_BACK_OUT)
	status=0; \
	$(if $(filter $(ENGINE),$(READ_BACK_LEVELS)),$(call read_back_level,$(ENGINE))) \
	$(if $(filter $(TOP),$(READ_BACK_LEVELS)),$(call read_back_level,$(TOP),--block $(ENGINE) $(READ_BACK_DIR)/$(ENGINE)/$(ENGINE).lef $(NUM_ENGINES),\
	  BLOCK_LIB=$(READ_BACK_DIR)/$(ENGINE)/$(ENGINE)_SS.lib BLOCK_LEF=$(READ_BACK_DIR)/$(ENGINE)/$(ENGINE).lef)) \
	for log in $(READ_BACK_OUT)/*.log; do \
	  grep -h '^READ BACK' $$log || echo "READ BACK FAIL: $$log ends without a verdict"; \
	done | tee $(READ_BACK_OUT)/summary.txt; \
	exit $$status

# bad copies of the engine's views, each of which the read-back must fail for its own reason: case,
# file, command that writes the bad copy from the good one on its input, reason
HANDOFF_BAD_DIR = $(CHECKS_DIR)/handoff_bad
define handoff_fails
rm -rf $(HANDOFF_BAD_DIR)/$(1) && mkdir -p $(HANDOFF_BAD_DIR)/$(1)/$(ENGINE)
ln -s $(addprefix $(abspath $(HANDOFF_DIR))/$(ENGINE)/,$(filter-out $(2),$(call HANDOFF_FILES,$(ENGINE)))) $(HANDOFF_BAD_DIR)/$(1)/$(ENGINE)/
$(3) < $(HANDOFF_DIR)/$(ENGINE)/$(2) > $(HANDOFF_BAD_DIR)/$(1)/$(ENGINE)/$(2)
if $(MAKE) --no-print-directory handoff-check READ_BACK_DIR=$(HANDOFF_BAD_DIR)/$(1) READ_BACK_OUT=$(HANDOFF_BAD_DIR)/$(1)/read_back \
  READ_BACK_LEVELS=$(ENGINE) > $(HANDOFF_BAD_DIR)/$(1).log 2>&1; then echo "the read-back passed the $(1) case"; exit 1; fi
grep -m1 '$(4)' $(HANDOFF_BAD_DIR)/$(1).log || { tail -20 $(HANDOFF_BAD_DIR)/$(1).log; echo "the $(1) case failed for another reason"; exit 1; }
endef

handoff-check-bad:
	$(call handoff_fails,liberty,$(ENGINE)_FF.lib,head -c 300000,READ BACK FAIL: $(ENGINE) liberty: read_liberty)
	$(call handoff_fails,lef,$(ENGINE).lef,sed '/^  PIN clk$$/{N;N;N;d}',READ BACK FAIL: .*$(ENGINE).lef does not read)
	$(call handoff_fails,gds,$(ENGINE).gds,head -c 20000000,READ BACK FAIL: .*$(ENGINE).gds does not read)
	$(call handoff_fails,slow_as_fast,$(ENGINE)_FF.lib,sed 's/_SS/_FF/' $(HANDOFF_DIR)/$(ENGINE)/$(ENGINE)_SS.lib,at FF is not shorter than at TT)

# the top timed with the engine's Liberty view, against both levels' netlists timed flat, from
# the last make handoff: setup at SS and hold at FF in either mode
HANDOFF_TIMING_DIR := $(HANDOFF_DIR)/timing

# level (view or flat), mode, corner
define handoff_timing_run
TIMING_LEVEL=$(1) TOP=$(TOP) ENGINE=$(ENGINE) NUM_ENGINES=$(NUM_ENGINES) SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) \
  TOP_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v TOP_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef \
  ENGINE_NETLIST=$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).v ENGINE_SPEF=$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).spef \
  BLOCK_LIB=$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE)_$(3).lib SDC_FILE=constraints/$(TOP).sdc ENGINE_SDC=constraints/$(ENGINE).sdc \
  OUT=$(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3).txt $(PNR_RUN) scripts/handoff_timing.tcl
endef

handoff-timing:
	@mkdir -p $(HANDOFF_TIMING_DIR)
	status=0; \
	for mode in func shift; do for corner in SS FF; do for level in view flat; do \
	  $(call handoff_timing_run,$${level},$${mode},$${corner}) > $(HANDOFF_TIMING_DIR)/$${level}_$${mode}_$$corner.log 2>&1 \
	    || { status=1; tail -3 $(HANDOFF_TIMING_DIR)/$${level}_$${mode}_$$corner.log; }; \
	done; done; done; \
	{ for mode in func shift; do for level in view flat; do \
	  grep -h ' SS setup \| FF hold ' $(HANDOFF_TIMING_DIR)/$${level}_$${mode}_SS.txt $(HANDOFF_TIMING_DIR)/$${level}_$${mode}_FF.txt; \
	done; done; } | tee $(HANDOFF_TIMING_DIR)/comparison.txt; \
	exit $$status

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
ENGINE_VIEWS := $(ENGINE_DIR)/abstract/$(ENGINE).lef $(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib $(ENGINE_DIR)/abstract/$(ENGINE)_FF.lib
TOP_LAYOUT = DESIGN=$(TOP) SDC_FILE=constraints/$(TOP).sdc NUM_ENGINES=$(NUM_ENGINES) \
  BLOCK_LEF=$(ENGINE_DIR)/abstract/$(ENGINE).lef BLOCK_LIB=$(ENGINE_DIR)/abstract/$(ENGINE)_SS.lib \
  BLOCK_LIB_FAST=$(ENGINE_DIR)/abstract/$(ENGINE)_FF.lib

$(TOP_DIR)/2_floorplan.md5: $(TOP_DIR)/1_synth/synth.v $(ENGINE_VIEWS) constraints/$(TOP).sdc $(LAYOUT_COMMON) \
  flow/floorplan_top.tcl flow/$(TOP).tcl FORCE
	$(call content_stamp,NUM_ENGINES=$(NUM_ENGINES))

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

# scan shift and x checks in the four-state simulator
# the kit models only the R flavour of each cell, so the L and SL cells are renamed copies
CHECKS_DIR := build/checks
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,$(CELL_MODEL_FILES)) \
  $(foreach vt,L SL,$(addprefix $(CHECKS_DIR)/cells/$(vt)/,$(CELL_MODEL_FILES))) \
  $(foreach macro,$(MACROS),rtl/macros/$(macro).v)
SIM_TIME_LIMIT := 30m

$(CHECKS_DIR)/cells/L/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/SL/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# placed engine netlist with its chains and lockup latches, for the x check
$(CHECKS_DIR)/$(ENGINE)/netlist.v: $(ENGINE_DIR)/4_place.odb flow/netlist.tcl
	@mkdir -p $(@D)
	$(ENGINE_LAYOUT) IN=$(basename $<) OUT=$@ $(PNR_RUN) flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

# a bench passes on its exit code and its closing line together, and a time-out fails it
define bench_run
status=0; start=$$SECONDS; timeout $(SIM_TIME_LIMIT) $(1) > $(2) 2>&1 || status=$$?; \
  grep -E '^(chain |SRAM |flop |SCAN |XCHECK |ERROR|FATAL|ID read|[a-z_]+ unknown in|[0-9]+ clk cycles)' $(2) | head -60 || true; \
  echo "$(2): exit $$status after $$((SECONDS - start)) s"; \
  [ $$status -eq 0 ] && grep -q '^$(3)' $(2)
endef

# folder, netlist, chain file, further netlists, further options of the vector script
define scan_shift
@mkdir -p $(1)
$(PYTHON) tests/scan/scan_vectors.py --netlist $(2) --chains $(3) --models $(CELL_MODELS) $(5) --out $(1)
printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(4) $(2) +incdir+$(1) tests/scan/scan_shift_tb.sv > $(1)/files.f
$(call bench_run,$(SIM_NETLIST_RUN) -f $(1)/files.f --top scan_shift_tb +vectors=$(1),$(1)/shift.log,SCAN SHIFT PASS)
endef

# chain files of the final levels, and the netlists that they describe and the shift simulation reads
ENGINE_CHAINS := $(CHECKS_DIR)/$(ENGINE)/$(ENGINE).chains
TOP_CHAINS := $(CHECKS_DIR)/$(TOP)/$(TOP).chains
ENGINE_SCAN_NETLIST := $(ENGINE_DIR)/6_final.v
TOP_SCAN_NETLIST := $(TOP_DIR)/6_final.v

$(ENGINE_CHAINS): $(ENGINE_DIR)/6_final.odb flow/scan_chains.tcl constraints/$(ENGINE).sdc
	@mkdir -p $(@D)
	$(ENGINE_LAYOUT) SIGNOFF_MODE=shift NETLIST=$(ENGINE_SCAN_NETLIST) IN=$(basename $<) OUT=$@ \
	  $(PNR_RUN) flow/scan_chains.tcl > $(@D)/chains.log 2>&1 || { grep -E "FAIL|ERROR|Error" $(@D)/chains.log | head; exit 1; }
	@tail -1 $(@D)/chains.log

$(TOP_CHAINS): $(TOP_DIR)/6_final.odb $(ENGINE_CHAINS) flow/scan_chains.tcl constraints/$(TOP).sdc
	@mkdir -p $(@D)
	$(TOP_LAYOUT) SIGNOFF_MODE=shift BLOCK_CHAINS=$(ENGINE_CHAINS) NETLIST=$(TOP_SCAN_NETLIST) IN=$(basename $<) OUT=$@ \
	  $(PNR_RUN) flow/scan_chains.tcl > $(@D)/chains.log 2>&1 || { grep -E "FAIL|ERROR|Error" $(@D)/chains.log | head; exit 1; }
	@tail -1 $(@D)/chains.log

.PHONY: scan-chains scan-shift scan-shift-engine scan-shift-top scan-shift-case scan-shift-bad
scan-chains: $(ENGINE_CHAINS) $(TOP_CHAINS)
scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(ENGINE_CHAINS) $(CELL_MODELS)
	$(call scan_shift,$(CHECKS_DIR)/$(ENGINE)/scan,$(ENGINE_SCAN_NETLIST),$(ENGINE_CHAINS))

# the top's chains 0 to 7 run through the engines, so every engine instance gets the engine's netlist
scan-shift-top: $(TOP_CHAINS) $(ENGINE_CHAINS) $(CELL_MODELS)
	$(call scan_shift,$(CHECKS_DIR)/$(TOP)/scan,$(TOP_SCAN_NETLIST),$(TOP_CHAINS),$(ENGINE_SCAN_NETLIST),\
	  --block $(ENGINE) $(ENGINE_SCAN_NETLIST) $(ENGINE_CHAINS))

scan-shift-case: $(CELL_MODELS)
	$(call scan_shift,$(CASE_DIR),$(NETLIST),$(CHAINS),$(BLOCK_NETLIST),$(BLOCK_OPTIONS))

# the intact small level and a small top over two copies of it must pass, and each broken copy
# must fail for its own reason
SCAN_BAD := tests/cases/scan_bad
SCAN_TOY_BLOCK := BLOCK_NETLIST=$(SCAN_BAD)/netlist.v BLOCK_OPTIONS="--block scan_toy $(SCAN_BAD)/netlist.v $(SCAN_BAD)/chains.txt"
define scan_shift_fails
if $(MAKE) --no-print-directory scan-shift-case CASE_DIR=$(CHECKS_DIR)/scan_bad/$(1) NETLIST=$(SCAN_BAD)/$(2) \
  CHAINS=$(SCAN_BAD)/$(3) $(5) > $(CHECKS_DIR)/scan_bad/$(1).log 2>&1; then echo "scan shift passed the $(1) case"; exit 1; fi
grep -m1 '$(4)' $(CHECKS_DIR)/scan_bad/$(1).log || { tail -20 $(CHECKS_DIR)/scan_bad/$(1).log; echo "the $(1) case failed for another reason"; exit 1; }
endef

scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	$(MAKE) --no-print-directory scan-shift-case CASE_DIR=$(CHECKS_DIR)/scan_bad/intact NETLIST=$(SCAN_BAD)/netlist.v \
	  CHAINS=$(SCAN_BAD)/chains.txt
	$(MAKE) --no-print-directory scan-shift-case CASE_DIR=$(CHECKS_DIR)/scan_bad/top NETLIST=$(SCAN_BAD)/top.v \
	  CHAINS=$(SCAN_BAD)/top_chains.txt $(SCAN_TOY_BLOCK)
	$(call scan_shift_fails,order,netlist.v,chains_order.txt,differs from the netlist at element 0)
	$(call scan_shift_fails,lockup,netlist_lockup.v,chains.txt,differs from the netlist at element 3)
	$(call scan_shift_fails,swapped,top.v,top_chains_swapped.txt,differs from the netlist at element 0,$(SCAN_TOY_BLOCK))
	$(call scan_shift_fails,stale,netlist_other.v,chains.txt,is written for the netlist of md5)
	$(call scan_shift_fails,head,netlist_head.v,chains.txt,starts at tie cell)
	$(call scan_shift_fails,gate,netlist_gate.v,chains.txt,cell tie_gate in the netlist)
	$(call scan_shift_fails,settings,netlist.v,chains_settings.txt,chain 1 cycle)
	$(call scan_shift_fails,select,netlist_select.v,chains_select.txt,of peeks.txt)
	$(call scan_shift_fails,enable,netlist_enable.v,chains_enable.txt,during shift)

# control outputs after reset from an all-x start, in the top's RTL and in the placed engine
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_FILES := $(TOP_RTL) $(wildcard rtl/macros/*.v) tests/xcheck/xcheck_tb.sv

.PHONY: xcheck xcheck-top xcheck-engine xcheck-bad
xcheck: xcheck-top xcheck-engine

xcheck-top:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/top.f
	$(call bench_run,$(SIM_RUN) -f $(XCHECK_DIR)/top.f --top xcheck_tb,$(XCHECK_DIR)/top.log,XCHECK PASS)

xcheck-engine: $(CHECKS_DIR)/$(ENGINE)/netlist.v $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $< tests/xcheck/xcheck_engine_tb.sv > $(XCHECK_DIR)/engine.f
	$(call bench_run,$(SIM_NETLIST_RUN) -f $(XCHECK_DIR)/engine.f --top xcheck_engine_tb,$(XCHECK_DIR)/engine.log,XCHECK PASS)

# a reset released after one cycle leaves the pipes' valid bits unknown, and the target passes only when the check fails
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/bad.f
	if timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(XCHECK_DIR)/bad.f --top xcheck_tb +reset_cycles=1 > $(XCHECK_DIR)/bad.log 2>&1; \
	  then echo "the x check passed an early reset release"; exit 1; fi
	grep -m1 'se_out_valid unknown' $(XCHECK_DIR)/bad.log || { tail -20 $(XCHECK_DIR)/bad.log; echo "the early release failed for another reason"; exit 1; }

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

IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl

%.png: %.def flow/image.tcl
	DEF=$< IMAGE=$@ IMAGE_VIEW=grid IMAGE_WIDTH=2000 EXTRA_LEF="$(wildcard $(ENGINE_DIR)/abstract/$(ENGINE).lef)" \
	  $(IMAGE_RUN) > $(basename $@)_image.log 2>&1

# small pictures of the placed levels for the documents, drawn at four times the width and
# scaled down, since the viewer leaves out cells under about a pixel
.PHONY: doc-images
doc-images: doc/images/engine_placed.png doc/images/top_placed.png

doc/images/engine_placed.png: $(ENGINE_DIR)/4_place.odb flow/image.tcl
	@mkdir -p $(@D)
	DEF=$(basename $<).def IMAGE=$(ENGINE_DIR)/engine_placed.png IMAGE_VIEW=cells IMAGE_WIDTH=3200 EXTRA_LEF= \
	  $(IMAGE_RUN) > $(ENGINE_DIR)/engine_placed_image.log 2>&1
	convert $(ENGINE_DIR)/engine_placed.png -resize 800x $@

doc/images/top_placed.png: $(TOP_DIR)/4_place.odb $(ENGINE_DIR)/abstract/$(ENGINE).lef flow/image.tcl
	@mkdir -p $(@D)
	DEF=$(basename $<).def IMAGE=$(TOP_DIR)/top_placed.png IMAGE_VIEW=cells IMAGE_WIDTH=3200 EXTRA_LEF=$(ENGINE_DIR)/abstract/$(ENGINE).lef \
	  $(IMAGE_RUN) > $(TOP_DIR)/top_placed_image.log 2>&1
	convert $(TOP_DIR)/top_placed.png -resize 800x $@

# pictures of the final GDS of each level, the top's with the engines' drawn layout. Each layer
# goes with its brightness, bottom first, and the straps of the listed layers are drawn bright.
# To draw layouts as they stand, without remaking them, pass -o with both GDS paths
.PHONY: gds-images
gds-images: $(CHECKS_DIR)/images/$(ENGINE)_gds.png $(CHECKS_DIR)/images/$(TOP)_gds.png

GDS_IMAGE = klayout -zz -r scripts/gds_image.py -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd lefs="$(MACRO_LEF)"
GDS_IMAGE_FAINT := BOUNDARY:-220 M1:-220 M2:-220 M3:-190 M4:-190 M5:-170 M6:-170

$(CHECKS_DIR)/images/$(ENGINE)_gds.png: $(ENGINE_DIR)/6_final.gds scripts/gds_image.py
	@mkdir -p $(@D)
	$(GDS_IMAGE) -rd gds=$< -rd out=$@ -rd layers="$(GDS_IMAGE_FAINT)" -rd straps="M5 M6" \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(CHECKS_DIR)/images/$(TOP)_gds.png: $(TOP_DIR)/6_final.gds scripts/gds_image.py
	@mkdir -p $(@D)
	$(GDS_IMAGE) -rd gds=$< -rd out=$@ -rd layers="$(GDS_IMAGE_FAINT) M7:-150" -rd straps= \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# ci, on every landing, with the sign-off benches beside the flow
.PHONY: ci ci-bench ci-flow
ci: signoff-lock check-floorplan-bad
	$(MAKE) -j2 ci-bench ci-flow
	$(if $(filter 1,$(CI_MUTANTS)),$(MAKE) ci-mutants)

ci-bench:
	$(MAKE) bench-engine
	$(MAKE) bench-top

# mutants run after the rest, one level at a time; the top's at one core, so that the two model
# builds of its proof (about 27 GB each) run one after the other
CI_MUTANTS ?= 1
.PHONY: ci-mutants
ci-mutants:
	signoff run signoff/$(ENGINE).toml --only mutants --out build/ci/$(ENGINE)_mutants -j 2
	signoff run signoff/$(TOP).toml --only mutants --out build/ci/$(TOP)_mutants -j 1

ci-flow:
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early-engine
	$(MAKE) early-top

FORCE:

clean-flow:
	rm -rf $(ENGINE_DIR) $(TOP_DIR)

# enable duty of every memory in the full-load run, for the memories' power in the IR analysis
DUTY_DIR := build/checks/duty
DUTY_SOURCES := $(TOP_RTL) $(wildcard rtl/macros/*.v) $(shell cat tb/bench.f) tests/power/memory_duty.sv

$(DUTY_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(DUTY_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DUTY_DIR)/obj/bench: $(DUTY_DIR)/files.f $(DUTY_SOURCES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module cabac_tb -Mdir $(DUTY_DIR)/obj -o bench \
	  -j $(THREADS) -f $< > $(DUTY_DIR)/verilator.log 2>&1 || { tail -20 $(DUTY_DIR)/verilator.log; exit 1; }

.PHONY: memory-duty
memory-duty: $(DUTY_DIR)/obj/bench
	$< +test=workload +period_ns=1.25 > $(DUTY_DIR)/workload.log 2>&1 || { tail -5 $(DUTY_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(DUTY_DIR)/workload.log
	$(PYTHON) scripts/memory_duty.py $(DUTY_DIR)/workload.log | tee $(DUTY_DIR)/duty.txt

# own checks beside the sign-off command
include scripts/timing.mk
include scripts/power.mk

# the whole sign-off: both levels rebuilt to GDS and their views, the command at each level, one
# at a time, and the project's own checks; every step runs, and the target fails if any did
SIGNOFF_RUN_CORES ?= 4
OWN_CHECKS := check-floorplan check-floorplan-top scan-shift xcheck flat-timing clock-report cell-mix ir-restate power-share \
  idle-memories
.PHONY: signoff own-checks
# the sub-make goes by another name in the sign-off line, so that make -n prints that line and
# does not run it
OWN_CHECKS_MAKE := $(MAKE)

signoff:
	$(MAKE) engine-final top-final handoff
	status=0; \
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_RUN_CORES) || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_RUN_CORES) || status=1; \
	$(OWN_CHECKS_MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# the same checks in groups, for a machine on which a whole run of the command outgrows memory:
# the main group of each level writes the default folder, which the own checks and the top's
# levels check read, and records its figures; the others get folders of their own. The engine's
# rtl check is left out, since it does not end within 47 GB (signoff/pending)
comma := ,
SIGNOFF_MAIN_CHECKS := lock,design,size,equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners
SIGNOFF_MAIN_CHECKS := $(SIGNOFF_MAIN_CHECKS),parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
SIGNOFF_GROUP_OUT := build/signoff_groups

.PHONY: signoff-groups signoff-groups-engine signoff-groups-top
signoff-groups: signoff-groups-engine signoff-groups-top

# level, group name, checks, cores. Only the groups that give figures (main and bench) record
# them: a group that gives none would leave the record check with nothing to write
define signoff_group
.PHONY: signoff-$(1)-$(2)
signoff-groups-$(1): signoff-$(1)-$(2)
signoff-$(1)-$(2):
	signoff run signoff/$$(call level_name,$(1)).toml --only $(3) -j $(4) \
	  $$(if $$(filter main bench,$(2)),--record) $$(if $$(filter main,$(2)),,--out $(SIGNOFF_GROUP_OUT)/$(1)_$(2))
endef
level_name = $(if $(filter engine,$(1)),$(ENGINE),$(TOP))
$(eval $(call signoff_group,engine,main,$(SIGNOFF_MAIN_CHECKS),4))
$(eval $(call signoff_group,engine,drc,drc,2))
$(eval $(call signoff_group,engine,bench,bench$(comma)coverage,2))
$(eval $(call signoff_group,engine,mutants,mutants,2))
$(eval $(call signoff_group,engine,gatesim,gatesim,3))
$(eval $(call signoff_group,top,main,bench$(comma)coverage$(comma)$(SIGNOFF_MAIN_CHECKS),4))
$(eval $(call signoff_group,top,rtl,rtl,2))
$(eval $(call signoff_group,top,drc,drc,4))
$(eval $(call signoff_group,top,mutants,mutants,1))
$(eval $(call signoff_group,top,gatesim,gatesim,3))

