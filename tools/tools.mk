SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4

# synthesis: tools/synth.tcl reads DESIGN, RTL_FILES, SDC_FILE, SYNTH_BLACKBOX and SYNTH_OUT from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route: OpenROAD's Tcl on the command line of laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# simulation of the bench, four-state
SIM_RUN = $(SIM) sim

# simulation of a placed netlist with the kit's cell models, without their timing
SIM_NETLIST_RUN = $(SIM) sim -nospecify

# equivalence: tools/equiv.yaml.in is filled in by make and run in the job's own folder
EQUIV_RUN = $(EQUIV) --config
EQUIV_REF = $(SYNTH) ref

# equivalence reference: the RTL as word-level cells, without the chain outputs that layout rewires
define equiv_reference
$(SYNTH) ref --top $(1) $(foreach lib,$(LIB_SLOW) $(MACRO_LIB_SLOW),--lib $(lib)) \
  --remove-port scan_out --findings $(2).findings -o $(2) $(3)
endef

# job file from tools/equiv.yaml.in: job, top, clocks, reset; the reference's x values are
# free to match, since it reads past the ends of some arrays
define equiv_job
sed -e 's|@TOP@|$(2)|' -e 's|@RESET@|$(4)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@CLOCKS@|$(foreach clock,$(3),'$(clock)',)|; s|,]|]|" \
  -e "s|@LIBERTY@|$(foreach lib,$(LIB_SLOW) $(MACRO_LIB_SLOW),'$(lib)',)|; s|,]|]|" tools/equiv.yaml.in > $(1)
endef

# the checker refuses paths through links and inputs beside its job, so it runs in the job's real folder
# with its inputs in in/; only exit 0 is a proof
define equiv_run
cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef
