# power shares, IR restated at 1.25 times full load, and cell mix and floorplan figures

POWER_OUT ?= build/checks/power
POWER_SHARE_RUNS := idle two_busy workload

# Standard-cell power of each level on each run comes from the sign-off command's power check on
# the final layout, one run a time (signoff/power/RUN.toml); POWER_<LEVEL>_<RUN>_REPORT names
# another report of that check, such as the one of a whole sign-off run for the workload.
define power_run
POWER_$(1)_$(2)_REPORT ?= $(POWER_OUT)/$(3)_$(2)/report.json

$(POWER_OUT)/$(3)_$(2)/report.json: build/$(3)/6_final.def build/$(3)/6_final.gds signoff/$(3).toml \
  signoff/power/$(2).toml tb/cabac_tb.sv
	@mkdir -p $$(@D)
	signoff run signoff/$(3).toml --only power -D power_run=$(2) -j $$(SIGNOFF_RUN_CORES) --out $$(@D) \
	  > $(POWER_OUT)/$(3)_$(2).log 2>&1 || { tail -20 $(POWER_OUT)/$(3)_$(2).log; exit 1; }
endef
$(foreach run,$(POWER_SHARE_RUNS),$(eval $(call power_run,ENGINE,$(run),$(ENGINE))))
$(foreach run,$(POWER_SHARE_RUNS),$(eval $(call power_run,TOP,$(run),$(TOP))))

POWER_REPORTS := $(foreach level,ENGINE TOP,$(foreach run,$(POWER_SHARE_RUNS),$(POWER_$(level)_$(run)_REPORT)))

.PHONY: power-share power-share-bad idle-memories idle-memories-bad
power-share: $(POWER_REPORTS)
	$(PYTHON) scripts/power_share.py --engines $(NUM_ENGINES) \
	  $(foreach level,ENGINE TOP,$(foreach run,$(POWER_SHARE_RUNS),--report $(level):$(run)=$(POWER_$(level)_$(run)_REPORT)))

# no SRAM enable in the run proper of +test=idle, from the RTL with the enable monitors bound in
IDLE_MEMORIES_LOG := $(DUTY_DIR)/idle.log
idle-memories: $(DUTY_DIR)/obj/bench
	$< +test=idle +period_ns=1.25 > $(IDLE_MEMORIES_LOG) 2>&1 || { tail -5 $(IDLE_MEMORIES_LOG); exit 1; }
	$(PYTHON) scripts/idle_memories.py $(IDLE_MEMORIES_LOG) --engines $(NUM_ENGINES)

# static drop of both levels from their sign-off reports
IR_ENGINE_REPORT ?= build/signoff/$(ENGINE)/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP)/report.json

.PHONY: ir-restate ir-restate-bad
ir-restate:
	$(PYTHON) scripts/ir_restate.py --engine $(IR_ENGINE_REPORT) --top $(IR_TOP_REPORT)

# drop maps of both rails of both levels, from the ir check's pin voltages of the same runs
IR_ENGINE_DIR ?= $(dir $(IR_ENGINE_REPORT))ir
IR_TOP_DIR ?= $(dir $(IR_TOP_REPORT))ir
IR_MAP_DIR ?= build/checks/ir
IR_RAILS := VDD VSS

.PHONY: ir-maps ir-maps-bad
ir-maps:
	for rail in $(IR_RAILS); do \
	  $(PYTHON) scripts/ir_map.py $(IR_ENGINE_DIR)/$$rail.voltage.csv --def $(ENGINE_DIR)/6_final.def \
	    --out $(IR_MAP_DIR)/$(ENGINE)_$$rail.png || exit 1; \
	  $(PYTHON) scripts/ir_map.py $(IR_TOP_DIR)/$$rail.voltage.csv --def $(TOP_DIR)/6_final.def \
	    --out $(IR_MAP_DIR)/$(TOP)_$$rail.png || exit 1; \
	done

# cell mix of both levels from their final DEF, and the engine's utilization at the start of placement
CELL_MIX_ENGINE_DEF ?= $(ENGINE_DIR)/6_final.def
CELL_MIX_ENGINE_START ?= $(ENGINE_DIR)/3_scan.def
CELL_MIX_TOP_DEF ?= $(TOP_DIR)/6_final.def

.PHONY: cell-mix cell-mix-bad
cell-mix:
	status=0; \
	$(PYTHON) scripts/cell_mix.py --level engine --def $(CELL_MIX_ENGINE_DEF) --start $(CELL_MIX_ENGINE_START) \
	  --lef $(KIT_LEF) || status=1; \
	$(PYTHON) scripts/cell_mix.py --level top --def $(CELL_MIX_TOP_DEF) --engines $(NUM_ENGINES) \
	  --lef $(KIT_LEF) $(ENGINE_DIR)/abstract/$(ENGINE).lef || status=1; \
	exit $$status

# each check must fail on its bad case for the reason named, and these targets pass only when it does
POWER_BAD := tests/cases/power_bad
POWER_BAD_OUT := build/checks/power_bad

# case, command, then the lines that its log must hold
define fails_for
@mkdir -p $(POWER_BAD_OUT)
if $(2) > $(POWER_BAD_OUT)/$(1).log 2>&1; then cat $(POWER_BAD_OUT)/$(1).log; echo "the $(1) case passed"; exit 1; fi
for line in $(3); do grep -F -- "$$line" $(POWER_BAD_OUT)/$(1).log \
  || { cat $(POWER_BAD_OUT)/$(1).log; echo "the $(1) case failed for another reason"; exit 1; }; done
endef

power-share-bad:
	$(call fails_for,shares,$(PYTHON) scripts/power_share.py --engines 6 \
	  $(foreach level,ENGINE TOP,$(foreach run,$(POWER_SHARE_RUNS),--report $(level):$(run)=$(POWER_BAD)/shares/$(level)_$(run).json)),\
	  "FAIL  idle standard-cell power" "FAIL  two_busy standard-cell power")
	$(call fails_for,shares_window,$(PYTHON) scripts/power_share.py --engines 6 \
	  $(foreach level,ENGINE TOP,$(foreach run,$(POWER_SHARE_RUNS),--report $(level):$(run)=$(POWER_BAD)/shares/$(level)_$(run)$(if $(filter ENGINE:idle,$(level):$(run)),_run).json)),\
	  "FAIL  ENGINE idle: the power check measured test=workload")
	$(call fails_for,shares_corner,$(PYTHON) scripts/power_share.py --engines 6 \
	  $(foreach level,ENGINE TOP,$(foreach run,$(POWER_SHARE_RUNS),--report $(level):$(run)=$(POWER_BAD)/shares/$(level)_$(run)$(if $(filter TOP:workload,$(level):$(run)),_typical).json)),\
	  "FAIL  TOP workload: the power check ran at corner TT")

idle-memories-bad:
	$(call fails_for,idle_memories,$(PYTHON) scripts/idle_memories.py $(POWER_BAD)/idle_memories.log --engines 1,\
	  "FAIL  cabac_tb.dut.g_engine[0].u_engine.u_ctx_store.u_bank0.u_macro.u_duty (fakeregfile_128x64) enabled at 20130.625 ns")

ir-restate-bad:
	$(call fails_for,ir_over,$(PYTHON) scripts/ir_restate.py --engine $(POWER_BAD)/ir/engine.json --top $(POWER_BAD)/ir/top.json,\
	  "VDD         0.3500   2.1000   2.4500    3.0625  FAIL")
	$(call fails_for,ir_missing,$(PYTHON) scripts/ir_restate.py --engine $(POWER_BAD)/ir/engine.json \
	  --top $(POWER_BAD)/ir/top_missing.json,"no drop measured on VSS")

ir-maps-bad:
	$(call fails_for,ir_map_column,$(PYTHON) scripts/ir_map.py $(POWER_BAD)/ir/VDD.voltage.csv \
	  --out $(POWER_BAD_OUT)/ir_map_column.png,"FAIL  $(POWER_BAD)/ir/VDD.voltage.csv: no column Voltage")
	$(call fails_for,ir_map_rows,$(PYTHON) scripts/ir_map.py $(POWER_BAD)/ir/VSS.voltage.csv \
	  --out $(POWER_BAD_OUT)/ir_map_rows.png,"FAIL  $(POWER_BAD)/ir/VSS.voltage.csv: no rows")

cell-mix-bad:
	$(call fails_for,cell_mix_top,$(PYTHON) scripts/cell_mix.py --level top --def $(POWER_BAD)/floorplan/top.def \
	  --engines 6 --lef $(KIT_LEF) $(POWER_BAD)/floorplan/engine.lef,"FAIL  SLVT share 30.00%" "FAIL  channel of 14.000 um")
	$(call fails_for,cell_mix_engine,$(PYTHON) scripts/cell_mix.py --level engine --def $(POWER_BAD)/floorplan/engine_start.def \
	  --start $(POWER_BAD)/floorplan/engine_start.def --lef $(KIT_LEF),"FAIL  starting utilization 62.00%")
