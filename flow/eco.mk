# Release 1.4: the fault output, made in metal only on release 1.3's routed top. Included by the
# top Makefile.
#
#   make base-digest         eco/base_digest.txt from a routed top (BASE_ODB, BASE_GDS)
#   make eco-start           the rebuilt 1.3 top compared with eco/base_digest.txt
#   make eco-copy            copy of the project with eco/fault.patch applied, and its resynthesis
#   make eco-top             the change on the rebuilt 1.3 top, in the copy
#   make eco-signoff-engine  sign-off of the engine in the copy, whose package the patch changes
#   make eco-signoff-top     sign-off of the changed top (signoff/lzmf_top_eco.toml in the copy)
#   make eco-checks          the project's own checks on the changed top, one by one as below

ECO_HOME = build/eco
ECO_ROOT = $(LZMF_ROOT)/$(ECO_HOME)/src
ECO_REVISION ?= HEAD
ECO_VARIANT = eco
ECO_CORES = $(FLOW_CORES)
ECO_START ?= $(LZMF_ROOT)/$(TOP_RESULTS)
ECO_DIGEST = eco/base_digest.txt
SHELL := /bin/bash

ECO_TOP_WORK = $(ECO_ROOT)/build/flow/lzmf_top
ECO_SYNTH_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/lzmf_top/base
ECO_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/lzmf_top/$(ECO_VARIANT)
ECO_CHAINS = $(ECO_TOP_WORK)/chains.txt

# The folder beside the project root whose lock/ the lock check reads, where there is one; the
# copy needs it beside its own root
LOCK_FILES = $(wildcard $(LZMF_ROOT)/../*/lock/signoff/*.toml)
LOCK_PARENT = $(if $(LOCK_FILES),$(abspath $(dir $(firstword $(LOCK_FILES)))../..))

ECO_TOP_RTL = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_ROOT)/designs/lzmf_top.json)
ECO_ORFS = cd $(ECO_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) \
	LZMF_ROOT=$(ECO_ROOT) DESIGN_CONFIG=$(ECO_ROOT)/flow/lzmf_top/config.mk WORK_HOME=$(ECO_TOP_WORK) \
	TOP_VERILOG_FILES="$(ECO_TOP_RTL)" VIEWS=$(ECO_ROOT)/$(VIEWS) \
	BLOCK_GDS=$(ECO_ROOT)/$(ENGINE_RESULTS)/6_final.gds
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_ROOT)

.PHONY: base-digest eco-start eco-copy eco-top eco-synth eco-signoff-engine eco-signoff-top eco-release-engine \
	eco-release-top eco-checks eco-floorplan-checks eco-flat-timing eco-acceptance eco-four-state \
	eco-four-state-netlist eco-ir-drop eco-views

# Digest of a routed top's base layers
BASE_ODB ?= $(TOP_RESULTS)/6_final.odb
BASE_GDS ?= $(TOP_RESULTS)/6_final.gds
BASE_TITLE ?= lzmf_top routed database and GDS
BASE_OUT ?= $(ECO_DIGEST)
base-digest:
	@mkdir -p $(ECO_HOME)
	DIGEST_ODB=$(BASE_ODB) DIGEST_LIST=$(ECO_HOME)/digest_cells.txt \
		openroad -no_splash -exit -log $(ECO_HOME)/digest_cells.log scripts/eco/base_cells.tcl > /dev/null
	$(FLOW_PYTHON) scripts/eco/base_digest.py --instances $(ECO_HOME)/digest_cells.txt --gds $(BASE_GDS) \
		--top lzmf_top --title "$(BASE_TITLE)" --out $(BASE_OUT)

# The rebuilt 1.3 top must match the committed digest line for line, title aside. The start is
# no prerequisite, so that this never starts the 1.3 flow.
eco-start:
	@for file in $(ECO_START)/6_final.odb $(ECO_START)/6_final.gds; do \
		test -s $$file || { echo "eco-start: $$file is missing (run make top-final first)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory base-digest BASE_ODB=$(ECO_START)/6_final.odb BASE_GDS=$(ECO_START)/6_final.gds \
		BASE_OUT=$(ECO_HOME)/start_digest.txt
	diff <(grep -v '^#' $(ECO_DIGEST)) <(grep -v '^#' $(ECO_HOME)/start_digest.txt) > $(ECO_HOME)/start_digest.diff \
		|| { head -20 $(ECO_HOME)/start_digest.diff; echo "eco-start: $(ECO_START) differs from $(ECO_DIGEST)"; exit 1; }
	@echo "eco-start: $(ECO_START) matches $(ECO_DIGEST) ($$(grep -c -v '^#' $(ECO_DIGEST)) lines)"

# The copy: committed files with the patch applied. The engine's layout and views, the 1.3 top and
# the lock folder are links, so that the copy reads what the 1.3 build made.
$(ECO_HOME)/revision.hash: FORCE
	$(call update_stamp,/dev/null,$(shell git -C $(LZMF_ROOT) rev-parse $(ECO_REVISION)))

$(ECO_HOME)/copy.done: $(ECO_HOME)/revision.hash
	rm -rf $(ECO_ROOT) $@
	mkdir -p $(ECO_ROOT)/build/flow $(ECO_ROOT)/build/base $(ECO_ROOT)/build/signoff
	git -C $(LZMF_ROOT) archive --format=tar $(ECO_REVISION) | tar -x -C $(ECO_ROOT)
	patch -p1 -F0 -N -s -d $(ECO_ROOT) -i $(ECO_ROOT)/eco/fault.patch
	cp $(ECO_ROOT)/eco/lzmf_top_eco.toml $(ECO_ROOT)/signoff/
	ln -sfn $(LZMF_ROOT)/$(VIEWS) $(ECO_ROOT)/$(VIEWS)
	ln -sfn $(LZMF_ROOT)/$(ENGINE_WORK) $(ECO_ROOT)/$(ENGINE_WORK)
	ln -sfn $(ECO_START) $(ECO_ROOT)/build/base/results
	$(if $(LOCK_PARENT),ln -sfn $(LOCK_PARENT) $(LZMF_ROOT)/$(ECO_HOME)/$(notdir $(LOCK_PARENT)))
	touch $@

# Resynthesis of the patched RTL, for the equivalence check of the changed top
eco-copy: $(ECO_SYNTH_RESULTS)/1_2_yosys.v
eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v
$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_HOME)/copy.done
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# The change on a copy of the start, once eco-start has compared it with the digest
eco-top: $(ECO_RESULTS)/6_final.gds $(ECO_CHAINS)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_HOME)/copy.done $(ECO_SYNTH_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory eco-start
	test -s $(ECO_START)/5_route.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_1_eco_metal \
		ECO_START=$(ECO_START)/6_final.odb ECO_CHANGES=$(ECO_ROOT)/eco/fault_changes.tcl ECO_OUTPUT=6_1_fill
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Chain definitions of the changed top, which hand-off and acceptance read
$(ECO_CHAINS): $(ECO_RESULTS)/6_final.gds
	cd $(ECO_ROOT) && CHAINS_ODB=$(ECO_RESULTS)/6_final.odb CHAINS_BLOCK=$(ENGINE_CHAINS) CHAINS_FILE=$@ \
		openroad -no_splash -exit -log $(ECO_TOP_WORK)/scan_chains.log scripts/scan_chains.tcl > /dev/null

# Sign-off in the copy, each recorded in the copy's runs/signoff.csv
eco-signoff-engine:
	cd $(ECO_ROOT) && signoff run signoff/lzmf_engine.toml -j $(SIGNOFF_CORES) --record

eco-signoff-top:
	cd $(ECO_ROOT) && signoff run signoff/lzmf_top_eco.toml -j $(SIGNOFF_CORES) --record

eco-release-engine:
	cd $(ECO_ROOT) && signoff run signoff/lzmf_engine.toml -j $(SIGNOFF_CORES) --release --out build/signoff/lzmf_engine.release

eco-release-top:
	cd $(ECO_ROOT) && signoff run signoff/lzmf_top_eco.toml -j $(SIGNOFF_CORES) --release --out build/signoff/lzmf_top_eco.release

# The project's own checks on the changed top, run in the copy so that they read its patched
# benches and constraints
ECO_NETLISTS = TOP_NETLIST=$(ECO_RESULTS)/6_final.v TOP_CHAIN_FILE=$(ECO_CHAINS)

eco-checks: eco-floorplan-checks eco-flat-timing eco-acceptance eco-four-state eco-four-state-netlist eco-ir-drop eco-views

eco-floorplan-checks:
	$(ECO_MAKE) floorplan-checks TOP_FINAL_ODB=$(ECO_RESULTS)/6_final.odb CHECK_BASE_DIGEST=$(ECO_ROOT)/$(ECO_DIGEST)

eco-flat-timing:
	$(ECO_MAKE) flat-timing FLAT_TOP_ODB=$(ECO_RESULTS)/6_final.odb FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
		FLAT_WATCH="$$(cat $(ECO_RESULTS)/fault_watch.txt)"

eco-acceptance:
	$(ECO_MAKE) acceptance $(ECO_NETLISTS)

eco-four-state:
	$(ECO_MAKE) four-state

eco-four-state-netlist:
	$(ECO_MAKE) four-state-netlist FOUR_STATE_TOP_NETLIST=$(ECO_RESULTS)/6_final.v

eco-ir-drop:
	$(ECO_MAKE) ir-drop $(ECO_NETLISTS) IR_TOP_ODB=$(ECO_RESULTS)/6_final.odb IR_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
		IR_TOP_POWER=build/signoff/lzmf_top_eco/power/instances.tsv

eco-views:
	$(ECO_MAKE) views HANDOFF_TOP_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_TOP_GDS=$(ECO_RESULTS)/6_final.gds \
		HANDOFF_TOP_CHAINS=$(ECO_CHAINS)

# CI: the ECO configuration's source checks on the patched RTL and bench
.PHONY: eco-ci
eco-ci: $(ECO_HOME)/copy.done
	cd $(ECO_ROOT) && signoff run signoff/lzmf_top_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
		--out build/signoff/lzmf_top_eco.ci

# Probes, each of which must fail where it says. eco-start-probe compares a scratch copy of the
# start with one cell moved by a site; eco-clock-probe plans the change on a scan link behind a
# clock gate, where the clock trace must stop before any routing.
.PHONY: eco-start-probe eco-clock-probe
ECO_PROBES = $(ECO_HOME)/probes
eco-start-probe:
	rm -rf $(ECO_PROBES)/start
	mkdir -p $(ECO_PROBES)/start
	PROBE_ODB=$(ECO_START)/6_final.odb PROBE_OUT=$(ECO_PROBES)/start/6_final.odb \
		openroad -no_splash -exit -log $(ECO_PROBES)/start/move.log scripts/probes/move_instance.tcl > /dev/null
	grep '^moved ' $(ECO_PROBES)/start/move.log
	ln -sfn $(ECO_START)/6_final.gds $(ECO_PROBES)/start/6_final.gds
	! $(MAKE) --no-print-directory eco-start ECO_START=$(LZMF_ROOT)/$(ECO_PROBES)/start ECO_HOME=$(ECO_PROBES)/start/eco \
		> $(ECO_PROBES)/start/eco_start.log 2>&1
	grep -A3 '^[<>] bucket\|differs from' $(ECO_PROBES)/start/eco_start.log

eco-clock-probe: $(ECO_HOME)/copy.done
	rm -rf $(ECO_PROBES)/clock
	mkdir -p $(ECO_PROBES)/clock
	PROBE_ODB=$(ECO_START)/6_final.odb openroad -no_splash -exit -log $(ECO_PROBES)/clock/link.log \
		scripts/probes/gated_link.tcl > /dev/null
	grep '^LINK ' $(ECO_PROBES)/clock/link.log
	sed -n 's/^LINK //p' $(ECO_PROBES)/clock/link.log > $(ECO_PROBES)/clock/link.txt
	! ( $(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT)_probe run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_1_eco_plan \
		ECO_START=$(ECO_START)/6_final.odb ECO_CHANGES=$(ECO_ROOT)/eco/fault_changes.tcl ECO_OUTPUT=6_1_fill ECO_PLAN_ONLY=1 \
		ECO_SCAN_LINK_FILE=$(LZMF_ROOT)/$(ECO_PROBES)/clock/link.txt ) > $(ECO_PROBES)/clock/plan.log 2>&1
	grep 'FLW-0806' $(ECO_PROBES)/clock/plan.log
	! grep -q 'DRT-\|GRT-' $(ECO_PROBES)/clock/plan.log

# Pictures of the changed top, whole and around the change, with the used spares and the new nets
.PHONY: eco-picture
ECO_PICTURE_NETS = fault fault_q eco_fault_divergence eco_fault_parity01 eco_fault_early eco_fault_late \
	eco_fault_late_n eco_fault_parity2_n eco_fault_events eco_fault_next ch0_divergence ch1_divergence \
	ch0_primary_par_err_late ch0_checker_par_err_arrived ch1_primary_par_err_late ch1_checker_par_err_arrived
eco-picture:
	mkdir -p build/flow/pictures
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=build/flow/pictures/eco_top_spares.png PICTURE_RESOLUTION=4.0 \
		PICTURE_NETS="$(ECO_PICTURE_NETS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spare_picture.tcl
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=build/flow/pictures/eco_top_change.png PICTURE_RESOLUTION=0.5 \
		PICTURE_AREA="1000 1780 1800 2174" PICTURE_LAYERS="" PICTURE_NETS="$(ECO_PICTURE_NETS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/spare_picture.tcl
