# landerneau-lzmf: models, test cases, bench, flow and sign-off
#
#   make test        what CI runs (see README)
#   make cases       regenerate tests/cases from the reference model
#   make model       Murphi models of the replay protocol (outside CI)
#   make signoff     every level from RTL to GDS, the sign-off runs and the project's own checks

SHELL := /bin/bash
.DEFAULT_GOAL := test
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/gate.mk
include flow/handoff.mk
include flow/checks.mk
include flow/ir.mk
include flow/power.mk
include flow/power_channels.mk
include flow/rdc.mk
include model/model.mk

.PHONY: test ci designs cases check-cases model-test function-engine function-top early-engine early-top

test: ci

# CI places only the engine, so the top's early check takes the engine views from global placement
ci:
	$(MAKE) check-cases model-test designs rdc flat-margins-probe
	$(MAKE) function-top function-engine
	$(MAKE) flow-ci early-engine
	$(MAKE) early-top ENGINE_ABSTRACT_SOURCE=3_3_place_gp

# generated design descriptions for sign-off
designs:
	$(PYTHON) scripts/make_designs.py
	git diff --exit-code designs/ || { echo "designs/*.json are stale: run make designs and commit"; exit 1; }

cases:
	$(PYTHON) tests/cases/make_cases.py

check-cases:
	$(PYTHON) tests/cases/make_cases.py --check

model-test:
	$(PYTHON) model/lzmf_model.py --self-test

# sign-off of the sources: lock, design description, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-top:
	signoff run signoff/lzmf_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/lzmf_top.function

function-engine:
	signoff run signoff/lzmf_engine.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/lzmf_engine.function

early-engine: $(ENGINE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/lzmf_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

early-top: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/lzmf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES)

# Every level to GDS, engine first, the sign-off command at both levels and our own checks. A
# failing step does not stop the others, and the summary lists each step's result. Steps run side by
# side where their inputs allow, SIGNOFF_JOBS at a time: the engine's sign-off beside the top's flow,
# the own checks beside the top's sign-off. Each step runs its own commands one at a time (the flow's
# stage lists must not run side by side), and its output goes to build/steps/STEP.log and comes in
# one piece when it ends.
# make release adds signoff run --release at both levels, each in a folder of its own. A release
# compares its figures with the record, so each level's release run waits for its recorded run.
# That also keeps two whole runs of the top apart: a DRC deck of trial R15a, beside other runs,
# was killed by the kernel at 25.6 GB resident.
SIGNOFF_STEPS = engine-final engine-abstract signoff-engine top-final scan-chains signoff-top \
	floorplan-checks flat-timing acceptance four-state four-state-netlist ir-drop views \
	antenna-check-engine antenna-check-top
RELEASE_STEPS = $(SIGNOFF_STEPS) release-engine release-top
SIGNOFF_JOBS ?= 3
.PHONY: signoff release signoff-engine signoff-top release-engine release-top floorplan-checks

signoff release:
	@mkdir -p build
	@rm -rf build/signoff.summary build/steps
	@mkdir -p build/steps
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target \
		$(addprefix step-,$(if $(filter release,$@),$(RELEASE_STEPS),$(SIGNOFF_STEPS)))
	@cat build/signoff.summary
	@! grep -q ' FAIL ' build/signoff.summary

step-engine-abstract step-signoff-engine: step-engine-final
step-top-final: step-engine-abstract
step-scan-chains: step-top-final
step-signoff-top: step-scan-chains step-signoff-engine
step-release-top: step-signoff-top
step-floorplan-checks step-flat-timing step-acceptance step-four-state-netlist step-views: step-scan-chains
step-ir-drop: step-signoff-top
step-release-engine: step-signoff-engine
# Each level's antenna check follows its sign-off runs, so that no two decks of the top run side by side
step-antenna-check-engine: step-engine-final step-signoff-engine $(filter step-release-engine,$(MAKECMDGOALS))
step-antenna-check-top: step-top-final step-signoff-top $(filter step-release-top,$(MAKECMDGOALS))

# A step after a failed flow step does not run, since its own make would otherwise rebuild that
# step's targets from what the failed step left (seen in run R17's third stopped start). A failed
# sign-off step does not hold back the steps after it, which read its reports.
FLOW_STEPS = engine-final engine-abstract top-final scan-chains
step-%:
	@echo "== $* from $$(date +%H:%M:%S)"
	@start=$$(date +%s); failed=""; \
	for before in $(patsubst step-%,%,$(filter step-%,$^)); do \
		test -e build/steps/$$before.failed && failed="$$failed $$before"; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "$*: not run, since an earlier step failed:$$failed" > build/steps/$*.log; result=FAIL; \
	elif $(MAKE) -j1 --no-print-directory $* > build/steps/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	if [ -n "$$failed" ] || [ $$result-$(filter $*,$(FLOW_STEPS)) = FAIL-$* ]; then \
		touch build/steps/$*.failed; \
	fi; \
	cat build/steps/$*.log; \
	echo "$* $$result $$(( $$(date +%s) - start )) s$${failed:+ (not run:$$failed failed)}" >> build/signoff.summary; \
	echo "== $* $$result at $$(date +%H:%M:%S)"

# Each whole run writes its figures into runs/signoff.csv
signoff-engine:
	signoff run signoff/lzmf_engine.toml -j $(SIGNOFF_CORES) --record

signoff-top:
	signoff run signoff/lzmf_top.toml -j $(SIGNOFF_CORES) --record

release-engine:
	signoff run signoff/lzmf_engine.toml -j $(SIGNOFF_CORES) --release --out build/signoff/lzmf_engine.release

release-top:
	signoff run signoff/lzmf_top.toml -j $(SIGNOFF_CORES) --release --out build/signoff/lzmf_top.release

# Utilization, macros, keep-outs, pins, channels and chains of the routed levels. The top's pins
# are held to release 1.3's digest, every one in place, with fault as the one pin added since.
TOP_FINAL_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECK_BASE_DIGEST ?= eco/base_digest.txt
floorplan-checks: $(ENGINE_RESULTS)/6_final.odb $(TOP_FINAL_ODB)
	CHECK_LEVEL=lzmf_engine CHECK_ODB=$(ENGINE_RESULTS)/6_final.odb \
		openroad -no_splash -exit -log $(ENGINE_WORK)/check_final.log scripts/check_floorplan.tcl > /dev/null; \
	engine=$$?; \
	CHECK_LEVEL=lzmf_top CHECK_ODB=$(TOP_FINAL_ODB) $(if $(CHECK_BASE_DIGEST),CHECK_BASE_DIGEST=$(CHECK_BASE_DIGEST)) \
		openroad -no_splash -exit -log $(TOP_WORK)/check_final.log scripts/check_floorplan.tcl > /dev/null; \
	top=$$?; \
	grep -h -E '^(FLOORPLAN |Error)' $(ENGINE_WORK)/check_final.log $(TOP_WORK)/check_final.log; \
	test $$engine -eq 0 -a $$top -eq 0
