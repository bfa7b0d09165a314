# power shares, IR restated at 1.25 times full load, and cell mix and floorplan figures

POWER_CORNER := TT
POWER_RUNS := idle two_busy workload
POWER_OUT ?= build/checks/power

# final inputs of whole sign-off runs
POWER_ENGINE_NETLIST ?= build/signoff/$(ENGINE)/layout/final.v
POWER_TOP_NETLIST ?= build/signoff/$(TOP)/layout/final.v
POWER_ENGINE_SPEF ?= build/signoff/$(ENGINE)/parasitics/$(POWER_CORNER).spef
POWER_TOP_SPEF ?= build/signoff/$(TOP)/parasitics/$(POWER_CORNER).spef
POWER_ENGINE_VIEW_LEF ?= $(ENGINE_DIR)/abstract/$(ENGINE).lef
POWER_ENGINE_VIEW_LIB ?= $(ENGINE_DIR)/abstract/$(ENGINE)_$(POWER_CORNER).lib

HEAVY_LOCK ?= build/.heavy.lock
HEAVY_FREE_GB := 20
POWER_SIM_LIMIT := 90m

# gate-level builds of this size take more than 8 GB, so they wait for the machine's heavy lock
# and start only with enough memory free
define heavy
flock $(HEAVY_LOCK) bash -c 'free=$$(awk "/MemAvailable/ {print int(\$$2 / 1048576)}" /proc/meminfo); \
  if [ $$free -lt $(HEAVY_FREE_GB) ]; then echo "only $$free GB free, $(HEAVY_FREE_GB) GB needed"; exit 1; fi; $(1)'
endef

# cell models: the kit models only the R flavour, so L and SL are renamed copies, and the
# project's own clock-gate model stands before the kit's
POWER_CELL_DIR := $(POWER_OUT)/cells
POWER_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,$(CELL_MODEL_FILES)) \
  $(foreach vt,L SL,$(addprefix $(POWER_CELL_DIR)/$(vt)/,$(CELL_MODEL_FILES)))

$(POWER_CELL_DIR)/L/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(POWER_CELL_DIR)/SL/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# the top netlist with its engines as RTL, and the engine netlist under its own name beside them;
# six flattened engine netlists take the simulator's build more than 45 minutes
$(POWER_OUT)/engine_gates.v: $(POWER_ENGINE_NETLIST) scripts/power_share.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_share.py sim-netlist --netlist $< --out $@.new
	sed 's/^module $(ENGINE)\b/module $(ENGINE)_gates/' $@.new > $@ && rm $@.new

$(POWER_OUT)/top_sim.v: $(POWER_TOP_NETLIST) scripts/power_share.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_share.py sim-netlist --netlist $< --out $@

POWER_SOURCES := $(ENGINE_RTL) $(POWER_OUT)/top_sim.v $(POWER_OUT)/engine_gates.v $(wildcard rtl/macros/*.v) \
  tb/bench_pkg.sv tb/cabac_tb.sv scripts/power_share.sv

$(POWER_OUT)/files.f: $(POWER_SOURCES) $(POWER_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_SOURCES) $(addprefix -v ,$(POWER_CELL_MODELS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# saif needs the underscores, since layout names many instances _NNNNN_
$(POWER_OUT)/obj/power_window: $(POWER_OUT)/files.f $(POWER_SOURCES)
	$(call heavy,verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal --timescale 1ns/1ps \
	  --top-module power_window -Mdir $(POWER_OUT)/obj -o power_window -j $(THREADS) -f $< > $(POWER_OUT)/verilator.log 2>&1) \
	  || { grep -E "%Error|GB" $(POWER_OUT)/verilator.log | head; exit 1; }

# every run once for each engine beside the netlist, four at a time
POWER_JOBS := $(foreach run,$(POWER_RUNS),$(foreach engine,$(shell seq 0 $$(($(NUM_ENGINES) - 1))),$(run).$(engine)))

$(POWER_OUT)/runs.done: $(POWER_OUT)/obj/power_window
	printf '%s\n' $(POWER_JOBS) > $(POWER_OUT)/jobs.txt
	$(call heavy,xargs -P $(THREADS) -I{} bash -c "job={}; timeout $(POWER_SIM_LIMIT) $< +test=\$${job%.*} \
	  +shadow=\$${job##*.} +period_ns=1.25 +activity=$(POWER_OUT)/\$$job.raw.saif > $(POWER_OUT)/\$$job.log 2>&1 || true" \
	  < $(POWER_OUT)/jobs.txt)
	touch $@

# each run's activity set to its window, its levels found, and the idle memories checked
$(POWER_OUT)/windows.done: $(POWER_OUT)/runs.done scripts/power_share.py
	rm -f $(POWER_OUT)/*.scopes
	status=0; for job in $(POWER_JOBS); do \
	  $(PYTHON) scripts/power_share.py window --run $${job%.*} --log $(POWER_OUT)/$$job.log \
	    --activity $(POWER_OUT)/$$job.raw.saif --out $(POWER_OUT)/$$job.saif --scopes $(POWER_OUT)/$$job.scopes \
	    --engine-netlist $(POWER_ENGINE_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
	    $$([ $${job%.*} = idle ] && echo --check-enables) || status=1; \
	done; exit $$status
	touch $@

# one session a level: level, instances, LEF, Liberty, netlist and parasitics
define power_session
POWER_DIR=$(POWER_OUT) POWER_LEVEL=$(1) POWER_LABELS='$(2)' POWER_LEF="$(KIT_LEF) $(3)" \
  POWER_LIBS="$(LIB_TYPICAL) $(MACRO_LIB_SLOW) $(4)" NETLIST=$(5) SPEF=$(6) DESIGN=$(7) SDC_FILE=constraints/$(7).sdc \
  $(PNR_RUN) scripts/power_share.tcl > $(POWER_OUT)/$(1)_power.log 2>&1 \
  || { grep -E "ERROR|Error" $(POWER_OUT)/$(1)_power.log | head; exit 1; }
endef

$(POWER_OUT)/engine_power.done: $(POWER_OUT)/windows.done scripts/power_share.tcl
	$(call power_session,engine,engine*,,,$(POWER_ENGINE_NETLIST),$(POWER_ENGINE_SPEF),$(ENGINE))
	touch $@

$(POWER_OUT)/top_power.done: $(POWER_OUT)/windows.done scripts/power_share.tcl
	$(call power_session,top,top,$(POWER_ENGINE_VIEW_LEF),$(POWER_ENGINE_VIEW_LIB),$(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),$(TOP))
	touch $@

.PHONY: power-share power-share-bad
power-share: $(POWER_OUT)/engine_power.done $(POWER_OUT)/top_power.done
	$(PYTHON) scripts/power_share.py judge --folder $(POWER_OUT) --engines $(NUM_ENGINES)

# static drop of both levels from their sign-off reports
IR_ENGINE_REPORT ?= build/signoff/$(ENGINE)/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP)/report.json

.PHONY: ir-restate ir-restate-bad
ir-restate:
	$(PYTHON) scripts/ir_restate.py --engine $(IR_ENGINE_REPORT) --top $(IR_TOP_REPORT)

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
	  --lef $(KIT_LEF) $(POWER_ENGINE_VIEW_LEF) || status=1; \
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
	$(call fails_for,idle_memories,$(PYTHON) scripts/power_share.py window --run idle --log $(POWER_BAD)/shares/idle.log \
	  --activity $(POWER_BAD)/shares/idle.raw.saif --out $(POWER_BAD_OUT)/idle.saif --scopes $(POWER_BAD_OUT)/idle.scopes \
	  --engine-netlist $(POWER_BAD)/shares/engine.v --top-netlist $(POWER_BAD)/shares/top.v --check-enables,\
	  "FAIL  SRAM enable asserted in the idle window")
	$(call fails_for,shares,$(PYTHON) scripts/power_share.py judge --folder $(POWER_BAD)/shares --engines 1,\
	  "FAIL  idle standard-cell power" "FAIL  two_busy standard-cell power")

ir-restate-bad:
	$(call fails_for,ir_over,$(PYTHON) scripts/ir_restate.py --engine $(POWER_BAD)/ir/engine.json --top $(POWER_BAD)/ir/top.json,\
	  "VDD         0.3500   2.1000   2.4500    3.0625  FAIL")
	$(call fails_for,ir_missing,$(PYTHON) scripts/ir_restate.py --engine $(POWER_BAD)/ir/engine.json \
	  --top $(POWER_BAD)/ir/top_missing.json,"no drop measured on VSS")

cell-mix-bad:
	$(call fails_for,cell_mix_top,$(PYTHON) scripts/cell_mix.py --level top --def $(POWER_BAD)/floorplan/top.def \
	  --engines 6 --lef $(KIT_LEF) $(POWER_BAD)/floorplan/engine.lef,"FAIL  SLVT share 30.00%" "FAIL  channel of 14.000 um")
	$(call fails_for,cell_mix_engine,$(PYTHON) scripts/cell_mix.py --level engine --def $(POWER_BAD)/floorplan/engine_start.def \
	  --start $(POWER_BAD)/floorplan/engine_start.def --lef $(KIT_LEF),"FAIL  starting utilization 62.00%")
