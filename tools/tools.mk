# Installed tools, and the command of each flow step

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis, with its inputs from the environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC,
# SYNTH_OUT, SYNTH_KEEP and the libraries of common.mk
run_synthesis = $(SYNTH) tools/synth.tcl

# reference of the RTL for equivalence: top, output file, ports to drop, sources
write_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) \
  --findings $(2).findings -o $(2) $(4)

# place and route: script, log
run_pnr = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# equivalence: folder that holds ref/, net/ and stages/, then the top, the clocks and the
# netlist's constant inputs as name=value
run_equivalence = python3 tools/equiv_job.py --folder $(1) --top $(2) $(foreach clock,$(3),--clock $(clock)) \
  $(foreach pin,$(4),--constant $(pin)) --libs "$(SLOW_LIBS)" && \
  cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
  tail -5 $(1)/equiv.log; exit $$status

# simulation: file list, top, seed
run_simulation = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# simulation of netlists with the kit's cell models: file list, top, seed, threads.
# Specify paths and timing checks are off, so the netlist runs from X at zero delay like
# the RTL.
run_netlist_simulation = $(SIM) sim -nospecify --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3)

# Warnings after which a run of the layout tool is not trusted: a constraint that names
# nothing, and a cell whose Liberty has no layout view.
check_pnr_log = python3 tools/check_log.py $(1)
