# Trial metal-only change on a copy of the repository, included by the top Makefile
#
#   make eco-trial             copy, patch, resynthesis and the change on the release's routed top
#   make eco-synth             copy, patch and resynthesis alone
#   make eco-signoff           sign-off of the copy, engine then top, each recorded in the copy's
#                              runs/signoff.csv (ECO_ONLY=group,... for a subset of the top alone)
#   make eco-acceptance        scan shift and memory test on the trial's netlist

ECO_HOME = build/eco
ECO_ROOT = $(LZMF_ROOT)/$(ECO_HOME)/src
ECO_REVISION ?= HEAD
ECO_VARIANT = eco
ECO_CORES = 4

ECO_TOP_WORK = $(ECO_ROOT)/build/flow/lzmf_top
ECO_SYNTH_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/lzmf_top/base
ECO_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/lzmf_top/$(ECO_VARIANT)
ECO_START = $(LZMF_ROOT)/$(TOP_RESULTS)

# The folder beside the project root whose lock/ the lock check reads; the copy needs it beside
# its own root
LOCK_PARENT = $(abspath $(dir $(firstword $(wildcard $(LZMF_ROOT)/../*/lock/signoff/*.toml)))../..)

# The copy's RTL list, read once the copy exists
ECO_TOP_RTL = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_ROOT)/designs/lzmf_top.json)
ECO_ORFS = cd $(ECO_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) \
	LZMF_ROOT=$(ECO_ROOT) DESIGN_CONFIG=$(ECO_ROOT)/flow/lzmf_top/config.mk WORK_HOME=$(ECO_TOP_WORK) \
	TOP_VERILOG_FILES="$(ECO_TOP_RTL)" VIEWS=$(ECO_ROOT)/$(VIEWS) \
	BLOCK_GDS=$(ECO_ROOT)/$(ENGINE_RESULTS)/6_final.gds

.PHONY: eco-trial eco-synth eco-signoff eco-acceptance

eco-trial: eco-synth $(ECO_RESULTS)/6_final.gds
eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v

# The copy is made again whenever the revision changes
$(ECO_HOME)/revision.hash: FORCE
	$(call update_stamp,/dev/null,$(shell git -C $(LZMF_ROOT) rev-parse $(ECO_REVISION)))

# Committed files only, with the patch applied. The engine's layout and views, the release's top
# and the lock folder are links, so that sign-off of the copy reads what the release built. The
# engine's sign-off folder is the copy's own: the patched package is among the engine's sources
# too, so the engine is signed off again there (trial T1 linked the release's run, and the top's
# levels check failed on it).
$(ECO_HOME)/copy.done: $(ECO_HOME)/revision.hash
	rm -rf $(ECO_ROOT) $@
	mkdir -p $(ECO_ROOT)/build/flow $(ECO_ROOT)/build/release $(ECO_ROOT)/build/signoff
	git -C $(LZMF_ROOT) archive --format=tar $(ECO_REVISION) | tar -x -C $(ECO_ROOT)
	patch -p1 -F0 -N -s -d $(ECO_ROOT) -i $(ECO_ROOT)/eco/trial.patch
	cp $(ECO_ROOT)/eco/lzmf_top_eco.toml $(ECO_ROOT)/signoff/
	ln -sfn $(LZMF_ROOT)/$(VIEWS) $(ECO_ROOT)/$(VIEWS)
	ln -sfn $(LZMF_ROOT)/$(ENGINE_WORK) $(ECO_ROOT)/$(ENGINE_WORK)
	ln -sfn $(ECO_START) $(ECO_ROOT)/build/release/results
	ln -sfn $(LZMF_ROOT)/$(TOP_CHAINS) $(ECO_ROOT)/build/release/chains.txt
	ln -sfn $(LOCK_PARENT) $(LZMF_ROOT)/$(ECO_HOME)/$(notdir $(LOCK_PARENT))
	touch $@

# Synthesis of the patched RTL, for the equivalence check of the trial's netlist
$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_HOME)/copy.done
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# The change on the release's final database. The release is not a prerequisite, so that this
# target never starts the release's own flow.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_HOME)/copy.done
	@for file in $(ECO_START)/6_final.odb $(ECO_START)/5_route.sdc $(LZMF_ROOT)/$(ENGINE_RESULTS)/6_final.gds; do \
		test -s $$file || { echo "$@: $$file is missing (run make top-final first)"; exit 1; }; \
	done
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_1_eco_metal \
		ECO_START=$(ECO_START)/6_final.odb ECO_CHANGES=$(ECO_ROOT)/eco/trial_changes.tcl ECO_OUTPUT=6_1_fill
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# A subset (ECO_ONLY=bench,equiv) goes to a folder of its own, so that it never empties the
# folder of a whole run
ECO_ONLY ?=
ECO_SIGNOFF_OUT = $(LZMF_ROOT)/$(ECO_HOME)/signoff$(if $(ECO_ONLY),.only)
eco-signoff:
	$(if $(ECO_ONLY),,cd $(ECO_ROOT) && signoff run signoff/lzmf_engine.toml -j $(SIGNOFF_CORES) --record)
	cd $(ECO_ROOT) && signoff run signoff/lzmf_top_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) \
		$(if $(ECO_ONLY),--only $(ECO_ONLY),--record)

# The copy's own gate-level benches, whose IDCODE comes from the patched package
eco-acceptance:
	$(MAKE) --no-print-directory -C $(ECO_ROOT) acceptance \
		TOP_NETLIST=build/flow/lzmf_top/results/ihp-sg13g2/lzmf_top/$(ECO_VARIANT)/6_final.v \
		TOP_CHAIN_FILE=build/release/chains.txt
