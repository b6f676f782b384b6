# Tool commands for the flow. The rest of the build names only these variables.

# Every tool run is pinned to the same eight cores.
TOOL_CORES ?= 0-7
TOOL_THREADS ?= 8
PINNED = taskset -c $(TOOL_CORES)

# synthesis: SYNTHESIZE TOP OUT_DIR SDC THREADS RTL_FILE...
SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl

# layout stages: LAYOUT SCRIPT
LAYOUT = $(PINNED) laypnr -exit

# steps of laypnr's own that the layout stages source where they stand (layout/*.tcl)
LAYOUT_HOOKS = tools/layout

# simulation of the project's own checks, a command with {files}, {top} and {seed}
CHECK_THREADS ?= 4
SIMULATE_CHECK = $(PINNED) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {files} --top {top} --seed {seed}

# equivalence of a placed level with its RTL: equivalence_job BUILD_DIR,TOP,RTL_FILES,DATABASE
# The reference is the RTL without scan_out, which it ties low, and the netlist drops the same port.
# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with the
# inputs one level down.
ASAP7_SS_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz fakeregfile_128x64.lib)

define equivalence_job
	rm -rf $(realpath $(1))/equiv
	mkdir -p $(realpath $(1))/equiv/in/lib
	for lib in $(ASAP7_SS_LIBS); do zcat -f $$lib > $(realpath $(1))/equiv/in/lib/$$(basename $$lib .gz); done
	gatesyn ref --top $(2) $(addprefix --lib ,$(ASAP7_SS_LIBS)) --remove-port scan_out \
	  -o $(realpath $(1))/equiv/in/reference.v --findings $(realpath $(1))/equiv/in/reference.findings $(3) \
	  > $(realpath $(1))/equiv/reference.log 2>&1
	BAG_EQUIV_DB=$(4) BAG_EQUIV_NETLIST=$(realpath $(1))/equiv/in/netlist.v \
	  $(LAYOUT) tools/eqcheck/netlist.tcl > $(realpath $(1))/equiv/netlist.log 2>&1
	cp -r $(realpath $(1))/stages $(realpath $(1))/equiv/in/stages
	sed -e 's/@TOP@/$(2)/g' -e 's/@THREADS@/$(TOOL_THREADS)/g' tools/eqcheck/job.yaml > $(realpath $(1))/equiv/job.yaml
	cd $(realpath $(1))/equiv && $(PINNED) eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef

# proof that a mutant of one module changes nothing after a reset:
# MUTANT_EQUIVALENCE WORK TOP CLOCKS RESET GOLDEN_FILES... -- MUTANT_FILES...
MUTANT_EQUIVALENCE = $(PINNED) tools/mutant_equivalence.sh
