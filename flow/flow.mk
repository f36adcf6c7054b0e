# Physical flow of lzmf_engine and lzmf_top up to placement, included by the top Makefile

LZMF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export LZMF_ROOT

# One thread count for every run, so that runs repeat exactly
FLOW_CORES = 8

# RTL: the file lists that sign-off reads
FLOW_PYTHON ?= python3
design_files = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LZMF_ROOT)/designs/$(1).json)
ENGINE_RTL ?= $(call design_files,lzmf_engine)
TOP_RTL ?= $(call design_files,lzmf_top)

ENGINE_WORK = build/flow/lzmf_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/ihp-sg13g2/lzmf_engine/base
ENGINE_STAMPS = $(ENGINE_WORK)/stamps
TOP_WORK = build/flow/lzmf_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/lzmf_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
VIEWS = build/flow/views

ORFS = cd $(LZMF_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES) LZMF_ROOT=$(LZMF_ROOT)
ENGINE_ORFS = $(ORFS) DESIGN_CONFIG=$(LZMF_ROOT)/flow/lzmf_engine/config.mk WORK_HOME=$(ENGINE_WORK) \
	ENGINE_VERILOG_FILES="$(ENGINE_RTL)"
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(LZMF_ROOT)/flow/lzmf_top/config.mk WORK_HOME=$(TOP_WORK) \
	TOP_VERILOG_FILES="$(TOP_RTL)" VIEWS=$(LZMF_ROOT)/$(VIEWS) \
	BLOCK_GDS=$(LZMF_ROOT)/$(ENGINE_RESULTS)/6_final.gds

# Inputs of each stage
FLOW_COMMON = flow/common.mk flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/supplies.tcl \
	flow/scan_replace.tcl flow/scan_stitch.tcl scripts/scan_chains.tcl flow/global_place.tcl flow/spares.tcl
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL) $(FLOW_COMMON) flow/lzmf_engine/config.mk constraints/lzmf_engine.sdc \
	constraints/lzmf_engine/clocks.sdc constraints/lzmf_engine/ports.sdc
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_synth.sdc $(FLOW_COMMON) flow/lzmf_engine/config.mk flow/lzmf_engine/outline.mk flow/lzmf_engine/macros.tcl \
	flow/lzmf_engine/pins.tcl flow/lzmf_engine/pin_positions.txt flow/lzmf_engine/pdn.tcl flow/lzmf_engine/floorplan.tcl flow/scan_replace.tcl
ENGINE_PLACE_INPUTS = $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc $(FLOW_COMMON) flow/lzmf_engine/config.mk \
	flow/lzmf_engine/spares.tcl
# The abstract is taken from the latest stage that this flow reaches
ENGINE_ABSTRACT_SOURCE ?= 6_final
ENGINE_ABSTRACT_INPUTS = $(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).odb flow/lzmf_engine/abstract.tcl
TOP_SYNTH_INPUTS = $(TOP_RTL) $(FLOW_COMMON) flow/lzmf_top/config.mk constraints/lzmf_top.sdc \
	constraints/lzmf_top/clocks.sdc constraints/lzmf_top/ports.sdc $(VIEWS)/lzmf_engine.lef \
	$(VIEWS)/lzmf_engine_slow.lib $(VIEWS)/lzmf_engine_typ.lib $(VIEWS)/lzmf_engine_fast.lib
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(FLOW_COMMON) flow/lzmf_top/config.mk flow/lzmf_top/outline.mk flow/lzmf_top/macros.tcl flow/lzmf_top/fastroute.tcl \
	flow/lzmf_top/pins.tcl flow/lzmf_top/pin_positions.txt flow/lzmf_top/pdn.tcl flow/lzmf_top/taps.tcl flow/lzmf_top/straps.tcl flow/lzmf_top/floorplan.tcl flow/scan_replace.tcl \
	flow/lzmf_top/revision.tcl flow/lzmf_top/pre_floorplan.tcl flow/lzmf_top/column_rows.tcl flow/lzmf_top/column_stacks.tcl $(VIEWS)/lzmf_engine.lef $(VIEWS)/lzmf_engine_slow.lib \
	$(VIEWS)/lzmf_engine_fast.lib
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(FLOW_COMMON) flow/lzmf_top/config.mk flow/lzmf_top/place.tcl \
	flow/lzmf_top/spares.tcl flow/lzmf_top/revision.tcl

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds a hash
# of the input files and of the variables that select them, and is rewritten only when it differs.
# The top's placement also takes the floorplan's stamp, since a new engine timing view can leave
# the floorplan database as it was and still change the timing-driven placement and repair.
define update_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: engine-synth engine-floorplan engine-place engine-abstract top-synth top-floorplan top-place flow-ci flow-pictures FORCE
FORCE:

# lzmf_engine
engine-synth: $(ENGINE_RESULTS)/1_synth.odb
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb
engine-abstract: $(VIEWS)/lzmf_engine.lef

$(ENGINE_STAMPS)/synth.hash: FORCE
	$(call update_stamp,$(ENGINE_SYNTH_INPUTS),$(ENGINE_RTL) $(FLOW_CORES))

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_STAMPS)/synth.hash
	$(ENGINE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(ENGINE_STAMPS)/floorplan.hash: FORCE | $(ENGINE_RESULTS)/1_synth.odb
	$(call update_stamp,$(ENGINE_FLOORPLAN_INPUTS))

# Macros are placed by the floorplan hook, so the stock macro placer is left out
$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_STAMPS)/floorplan.hash
	$(ENGINE_ORFS) do-2_1_floorplan
	cp $(ENGINE_RESULTS)/2_1_floorplan.odb $(ENGINE_RESULTS)/2_2_floorplan_macro.odb
	$(ENGINE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(ENGINE_STAMPS)/place.hash: FORCE | $(ENGINE_RESULTS)/2_floorplan.odb
	$(call update_stamp,$(ENGINE_PLACE_INPUTS))

# Global placement is a stage of its own, where CI stops
$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_STAMPS)/place.hash
	$(ENGINE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ENGINE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ENGINE_STAMPS)/abstract.hash: FORCE | $(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).odb
	$(call update_stamp,$(ENGINE_ABSTRACT_INPUTS),$(ENGINE_ABSTRACT_SOURCE))

# Each Liberty view in a session of its own, so that the fast view keeps its own clock to output
$(VIEWS)/lzmf_engine.lef: $(ENGINE_STAMPS)/abstract.hash
	@mkdir -p $(VIEWS)
	cd $(LZMF_ROOT) && for corner in slow typ fast; do \
		ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(ENGINE_RESULTS)/$(ENGINE_ABSTRACT_SOURCE).odb VIEWS=$(VIEWS) \
		openroad -no_splash -exit -threads $(FLOW_CORES) -log $(VIEWS)/abstract_$$corner.log \
			flow/lzmf_engine/abstract.tcl > /dev/null || { tail -20 $(VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

$(VIEWS)/lzmf_engine_slow.lib $(VIEWS)/lzmf_engine_typ.lib $(VIEWS)/lzmf_engine_fast.lib: $(VIEWS)/lzmf_engine.lef

# lzmf_top
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_STAMPS)/synth.hash: FORCE | $(VIEWS)/lzmf_engine.lef
	$(call update_stamp,$(TOP_SYNTH_INPUTS),$(TOP_RTL) $(FLOW_CORES))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_STAMPS)/floorplan.hash: FORCE | $(TOP_RESULTS)/1_synth.odb
	$(call update_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_STAMPS)/place.hash: FORCE | $(TOP_RESULTS)/2_floorplan.odb $(ENGINE_WORK)/chains.txt
	$(call update_stamp,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CI: the engine through global placement, then its constraints, macros, supplies and floorplan
flow-ci: $(ENGINE_RESULTS)/3_3_place_gp.odb
	@cd $(LZMF_ROOT) && \
	CI_ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb CI_SDC=constraints/lzmf_engine.sdc \
		openroad -no_splash -exit -threads $(FLOW_CORES) -log $(ENGINE_WORK)/ci_check.log flow/ci_check.tcl > /dev/null; \
	constraints=$$?; \
	CHECK_LEVEL=lzmf_engine CHECK_ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb \
		openroad -no_splash -exit -log $(ENGINE_WORK)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	floorplan=$$?; \
	grep -h -E '^(CI |FLOORPLAN |Error)' $(ENGINE_WORK)/ci_check.log $(ENGINE_WORK)/check_floorplan.log; \
	test $$constraints -eq 0 -a $$floorplan -eq 0

# The routed top's band, where the repairs' cells lie, with the cells of the hold stage and the last
# stage highlighted
# The top's south ring bars and its first supply tap on each rail (TopMetal1, TopVia2, TopMetal2)
.PHONY: ring-picture
ring-picture: $(TOP_RESULTS)/6_final.odb
	mkdir -p build/flow/pictures
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=build/flow/pictures/lzmf_top_ring.png \
		PICTURE_RESOLUTION=0.1 PICTURE_AREA="290 0 390 60" \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/ring_picture.tcl

.PHONY: repair-picture
repair-picture: $(TOP_RESULTS)/6_final.odb
	mkdir -p build/flow/pictures
	cd $(LZMF_ROOT) && NAMES_ODB=$(TOP_RESULTS)/5_route.odb NAMES_OUT=build/flow/pictures/top_route_instances.txt \
		openroad -no_splash -exit flow/instance_names.tcl
	cd $(LZMF_ROOT) && PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_BEFORE=build/flow/pictures/top_route_instances.txt \
		PICTURE_PNG=build/flow/pictures/lzmf_top_repair.png PICTURE_RESOLUTION=1.0 PICTURE_AREA="0 1750 3066 2174" \
		QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/repair_picture.tcl

# Layout pictures of the placed levels, one pixel a micron for the engine and two for the top
flow-pictures: $(ENGINE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	mkdir -p build/flow/pictures
	cd $(LZMF_ROOT) && PICTURE_ODB=$(ENGINE_RESULTS)/3_place.odb PICTURE_PNG=build/flow/pictures/lzmf_engine_place.png \
		PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	cd $(LZMF_ROOT) && PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=build/flow/pictures/lzmf_top_place.png \
		PICTURE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Scan chain definitions for the tester and chip integration
ENGINE_CHAINS = $(ENGINE_WORK)/chains.txt
TOP_CHAINS = $(TOP_WORK)/chains.txt

.PHONY: scan-chains
scan-chains: $(ENGINE_CHAINS) $(TOP_CHAINS)

$(ENGINE_CHAINS): $(ENGINE_RESULTS)/3_place.odb scripts/scan_chains.tcl
	cd $(LZMF_ROOT) && CHAINS_ODB=$< CHAINS_FILE=$@ openroad -no_splash -exit -log $(ENGINE_WORK)/scan_chains.log scripts/scan_chains.tcl > /dev/null

$(TOP_CHAINS): $(TOP_RESULTS)/3_place.odb $(ENGINE_CHAINS) scripts/scan_chains.tcl
	cd $(LZMF_ROOT) && CHAINS_ODB=$< CHAINS_BLOCK=$(ENGINE_CHAINS) CHAINS_FILE=$@ openroad -no_splash -exit -log $(TOP_WORK)/scan_chains.log scripts/scan_chains.tcl > /dev/null

# Clock tree, routing and finishing, the same stages at both levels. A stage's stamp holds the
# previous stage's stamp and the hash of its own settings, so a changed placement or a changed
# setting reruns it and everything after it. $(1): ENGINE or TOP, $(2): engine or top
BACKEND_INPUTS = flow/common.mk flow/backend.mk flow/post_cts.tcl flow/clock_diodes.tcl flow/diodes.tcl flow/fastroute.tcl
# Repair on the routed database with extracted parasitics, then the router again on what changed.
# The first round repairs on the first routing's wires, each later one on the wires of the nets
# that the round before changed. The engine takes three: in trial R23c the walk's window update
# read -0.219 ns before the second round and -0.184 ns at sign-off after it. The top then routes
# again the nets that the router left on TopMetal2 (step layers, flow/lzmf_top/fastroute.tcl), which also sets TopMetal1
# as the top layer in the database, and repairs twice more below it: routing again the nets that the
# third round changed left a few long checker nets over the slew and load limits (run R14).
# Each level then puts a diode beside every SRAM signal input pin (stage 5_4_diodes), repairs hold
# once more, with the fast corner at its own capacitance (stage 5_4_hold, margins here), and puts
# diodes beside the SRAM pins that a delay cell took from theirs (5_4_diodes_last); the top's last
# stage resizes or buffers drivers (5_5_resize). The SRAM clock pins take their diodes in the clock
# tree stage, whose cells are locked from its end on (flow/post_cts.tcl). The diode stages move no
# cell, and the last stage keeps the clock cells' sizes and the hold stage's margin.
ENGINE_ECO_STEPS = 1 2 3
TOP_ECO_STEPS = 1 2 layers 3 4
TOP_SIGNAL_TOP_LAYER = TopMetal1
TOP_RESIZE = yes
TOP_HOLD_MARGIN = 0.08
ENGINE_HOLD_MARGIN = 0.045
ECO_FAST_CAP_UNIT = 0.785714
ENGINE_ROUTED = 5_4_diodes_last
TOP_ROUTED = 5_4_diodes_last
ENGINE_LAST = $(if $(ENGINE_RESIZE),5_5_resize,$(ENGINE_ROUTED))
TOP_LAST = $(if $(TOP_RESIZE),5_5_resize,$(TOP_ROUTED))

define backend_stages
$(1)_BACKEND_INPUTS = $$(BACKEND_INPUTS) flow/lzmf_$(2)/config.mk $$($(1)_BACKEND_EXTRA)

.PHONY: $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final
$(2)-cts: $$($(1)_RESULTS)/4_cts.odb
$(2)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(2)-route: $$($(1)_RESULTS)/5_route.odb
$(2)-eco: $$($(1)_RESULTS)/5_route.odb
$(2)-final: $$($(1)_RESULTS)/6_final.gds

$$($(1)_STAMPS)/cts.hash: FORCE | $$($(1)_RESULTS)/3_place.odb
	$$(call update_stamp,$$($(1)_STAMPS)/place.hash $$($(1)_BACKEND_INPUTS))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts.hash
	$$($(1)_ORFS) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-5_1_grt

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell

$$($(1)_STAMPS)/eco.hash: FORCE | $$($(1)_RESULTS)/5_3_fillcell.odb
	$$(call update_stamp,$$($(1)_STAMPS)/cts.hash flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl $$(if $$(filter layers,$$($(1)_ECO_STEPS)),flow/eco_layers.tcl),$$($(1)_ECO_STEPS) $$($(1)_SIGNAL_TOP_LAYER))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_STAMPS)/eco.hash $$($(1)_RESULTS)/5_3_fillcell.odb
	input=5_3_fillcell; \
	for step in $$($(1)_ECO_STEPS); do \
		output=5_4_eco_$$$$step; \
		if [ $$$$step = layers ]; then \
			$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_layers.tcl RUN_LOG_NAME_STEM=$$$$output \
				ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output SIGNAL_TOP_LAYER=$$($(1)_SIGNAL_TOP_LAYER) || exit 1; \
		else \
			$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$$$${output}_extract \
				ECO_INPUT=$$$$input ECO_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/$$$$output.spef && \
			$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$$$$output \
				ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output ECO_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/$$$$output.spef \
				|| exit 1; \
		fi; \
		input=$$$$output; \
	done; \
	cp $$($(1)_RESULTS)/$$$$input.odb $$@
	$$($(1)_ORFS) do-5_route.sdc

# Antenna diodes (flow/eco_diodes.tcl) beside every SRAM signal input pin after the rounds above, and
# again after the hold repair for the pins whose nets a delay cell split from their diodes. The
# router's antenna check does not see the wire and gates inside a macro, and the project's check
# on the GDS (make antenna-check) does: in run R45a two gates inside u_history's SRAM read a
# cumulative ratio of 228.6 on its B_ADDR[1] net, whose only diode joined on Metal4.
$$($(1)_STAMPS)/diodes.hash: FORCE | $$($(1)_RESULTS)/5_route.odb
	$$(call update_stamp,$$($(1)_STAMPS)/eco.hash flow/eco_diodes.tcl flow/diodes.tcl flow/eco_route.tcl)

$$($(1)_RESULTS)/5_4_diodes.odb: $$($(1)_STAMPS)/diodes.hash $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_diodes.tcl RUN_LOG_NAME_STEM=5_4_diodes \
		ECO_INPUT=5_route ECO_OUTPUT=5_4_diodes

$$($(1)_STAMPS)/diodes_last.hash: FORCE | $$($(1)_RESULTS)/$$(if $$($(1)_HOLD_MARGIN),5_4_hold,5_4_diodes).odb
	$$(call update_stamp,$$($(1)_STAMPS)/$$(if $$($(1)_HOLD_MARGIN),hold,diodes).hash flow/eco_diodes.tcl flow/diodes.tcl flow/eco_route.tcl)

$$($(1)_RESULTS)/5_4_diodes_last.odb: $$($(1)_STAMPS)/diodes_last.hash $$($(1)_RESULTS)/$$(if $$($(1)_HOLD_MARGIN),5_4_hold,5_4_diodes).odb
	$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_diodes.tcl RUN_LOG_NAME_STEM=5_4_diodes_last \
		ECO_INPUT=$$(if $$($(1)_HOLD_MARGIN),5_4_hold,5_4_diodes) ECO_OUTPUT=5_4_diodes_last

# Hold repair (flow/eco_hold.tcl) after the diodes above, with the fast corner timed at sign-off's
# 0.88 times the extracted capacitance: the extraction for the repair is scaled 1.12 times,
# sign-off's slow scale, and the copy for the fast corner takes 0.88 / 1.12 as its unit. On R26's
# routed top, timed so, a block buffer's data pin read +0.001 ns as at sign-off, and the stream
# input into u_ch0_buffer.beat_valid +0.030 ns, which flat timing read -0.014 ns: the top's margin
# of 0.08 ns keeps that path above +0.028 ns, release 1.2's smallest flat hold. R26's engine, timed
# so, read +0.017 ns at u_link0's B_ADDR[4] (flat timing +0.018 ns at its B_DIN[6]), with ten
# endpoints, all macro pins, under its margin of 0.045 ns.
# The stage runs twice, the second time on the extracted wires of the first. A pass times its own
# result on the wires from before it, and routing its buffers' nets again can take coupling off a
# neighbouring net that keeps its wires. In run R31 one pass left u_link1's B_DIN[4] at +0.058 ns,
# and sign-off read +0.031 ns, because the net beside heads_captured[6]'s output took a hold buffer
# and 27 fF of coupling went with its old wires. The top's u_ch0_buffer A_DIN[48] fell from +0.124
# to +0.043 ns the same way. On R31's routed results a second pass finds 2 engine and 7 top
# endpoints under the margins.
$$($(1)_STAMPS)/hold.hash: FORCE | $$($(1)_RESULTS)/5_4_diodes.odb
	$$(call update_stamp,$$($(1)_STAMPS)/diodes.hash flow/eco_hold.tcl flow/eco_route.tcl flow/eco_extract.tcl,$$($(1)_HOLD_MARGIN) $$(ECO_FAST_CAP_UNIT))

$$($(1)_RESULTS)/5_4_hold.odb: $$($(1)_STAMPS)/hold.hash $$($(1)_RESULTS)/5_4_diodes.odb
	input=5_4_diodes; \
	for output in 5_4_hold_1 5_4_hold; do \
		$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$$$${output}_extract \
			ECO_INPUT=$$$$input ECO_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/$$$$output.spef && \
		sed '1,30s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(ECO_FAST_CAP_UNIT) PF/' $$($(1)_RESULTS)/$$$$output.spef \
			> $$($(1)_RESULTS)/$$$${output}_fast.spef && \
		grep -q '^\*C_UNIT $$(ECO_FAST_CAP_UNIT) PF$$$$' $$($(1)_RESULTS)/$$$${output}_fast.spef && \
		$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=$$$$output \
			ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output ECO_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/$$$$output.spef \
			ECO_FAST_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/$$$${output}_fast.spef ECO_HOLD_MARGIN=$$($(1)_HOLD_MARGIN) \
			|| exit 1; \
		input=$$$$output; \
	done

# The top's last repair only resizes or buffers drivers, on wires extracted after the rounds above
# (flow/eco_resize.tcl). Its result takes the place of the fill stage, which only copies the
# database when no fill rules are set. The extraction is read at sign-off's slow capacitance, 1.12
# times, since the limits bind there: in run R40 the resize stage, timed on the extraction as it
# was, left wire6936/X at 300.2 fF against 300 fF at sign-off. The fast corner is timed as in the
# hold stage, so that the stage can keep the hold stage's margin (flow/eco_resize.tcl).
ECO_SLOW_CAP_UNIT = 1.12
$$($(1)_STAMPS)/resize.hash: FORCE | $$($(1)_RESULTS)/$$($(1)_ROUTED).odb
	$$(call update_stamp,$$($(1)_STAMPS)/diodes_last.hash flow/eco_resize.tcl flow/eco_route.tcl flow/eco_extract.tcl,$$(ECO_SLOW_CAP_UNIT) $$(ECO_FAST_CAP_UNIT) $$($(1)_HOLD_MARGIN))

$$($(1)_RESULTS)/5_5_resize.odb: $$($(1)_STAMPS)/resize.hash $$($(1)_RESULTS)/$$($(1)_ROUTED).odb
	$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_resize_extract \
		ECO_INPUT=$$($(1)_ROUTED) ECO_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/5_5_resize.spef
	sed '1,30s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(ECO_SLOW_CAP_UNIT) PF/' $$($(1)_RESULTS)/5_5_resize.spef \
		> $$($(1)_RESULTS)/5_5_resize_slow.spef
	grep -q '^\*C_UNIT $$(ECO_SLOW_CAP_UNIT) PF$$$$' $$($(1)_RESULTS)/5_5_resize_slow.spef
	sed '1,30s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(ECO_FAST_CAP_UNIT) PF/' $$($(1)_RESULTS)/5_5_resize.spef \
		> $$($(1)_RESULTS)/5_5_resize_fast.spef
	grep -q '^\*C_UNIT $$(ECO_FAST_CAP_UNIT) PF$$$$' $$($(1)_RESULTS)/5_5_resize_fast.spef
	$$($(1)_ORFS) run RUN_SCRIPT=$$(LZMF_ROOT)/flow/eco_resize.tcl RUN_LOG_NAME_STEM=5_5_resize \
		ECO_INPUT=$$($(1)_ROUTED) ECO_OUTPUT=5_5_resize ECO_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/5_5_resize_slow.spef \
		ECO_FAST_SPEF=$$(LZMF_ROOT)/$$($(1)_RESULTS)/5_5_resize_fast.spef ECO_HOLD_MARGIN=$$($(1)_HOLD_MARGIN)

# The last repair's result, with its fill, takes the place of the fill stage
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/$$($(1)_LAST).odb
	cp $$($(1)_RESULTS)/$$($(1)_LAST).odb $$($(1)_RESULTS)/6_1_fill.odb
	$$($(1)_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $$($(1)_GDS_EXTRA)
	$$($(1)_ORFS) do-gds
endef

ENGINE_BACKEND_EXTRA = flow/lzmf_engine/backend.mk flow/lzmf_engine/post_cts.tcl flow/lzmf_engine/clock_balance.tcl flow/lzmf_engine/useful_skew.tcl
TOP_BACKEND_EXTRA = flow/lzmf_top/backend.mk flow/lzmf_top/post_cts.tcl flow/lzmf_top/antennas.tcl flow/lzmf_top/clock_tree.tcl flow/lzmf_top/clock_trim.tcl
# The top's GDS takes in the engine's
TOP_GDS_EXTRA = $(ENGINE_RESULTS)/6_final.gds
$(eval $(call backend_stages,ENGINE,engine))
$(eval $(call backend_stages,TOP,top))
