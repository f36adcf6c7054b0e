# Checks outside sign-off: four-state reset simulation and flat timing, included by the top Makefile

.PHONY: four-state four-state-netlist flat-timing

# Four-state reset simulation of the top's RTL in Icarus. The kit's cell models are read in
# place for the clock gate and the test clock mux.
#   make four-state FOUR_STATE_HOLD_OFF=rst_n
# leaves the core reset unasserted and must fail.
FOUR_STATE_DIR = build/four_state
FOUR_STATE_HOLD_OFF ?=
FOUR_STATE_ARGS ?=
STDCELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_SOURCES = $(TOP_RTL) tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(STDCELL_VERILOG)/sg13g2_udp.v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
	scripts/four_state/lzmf_four_state_tb.sv

four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -I tb/models -s lzmf_four_state_tb -o $(FOUR_STATE_DIR)/lzmf_four_state.vvp \
		$(FOUR_STATE_SOURCES) 2> $(FOUR_STATE_DIR)/compile.log || { cat $(FOUR_STATE_DIR)/compile.log; exit 1; }
	set -o pipefail; vvp -n $(FOUR_STATE_DIR)/lzmf_four_state.vvp +hold_off=$(FOUR_STATE_HOLD_OFF) \
		$(FOUR_STATE_ARGS) | tee $(FOUR_STATE_DIR)/simulation.log
	grep -q '^FOUR-STATE PASS$$' $(FOUR_STATE_DIR)/simulation.log

# The same bench on the top's final netlist with the engines' final netlists. The netlists are
# no prerequisites, so that this never starts the flow.
#   make four-state-netlist FOUR_STATE_HOLD_OFF=rst_n
# must fail as well. In Icarus the kit's flop models have no delay, so a flop behind a deeper
# branch of the clock tree can take its neighbour's new value in the same time step. The models
# are therefore copied with 0.1 ns on every flop and latch output.
FOUR_STATE_NETLIST_DIR ?= build/four_state_netlist
FOUR_STATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FOUR_STATE_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
FOUR_STATE_CELLS = $(FOUR_STATE_NETLIST_DIR)/sg13g2_stdcell.v
FOUR_STATE_NETLIST_SOURCES = tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(STDCELL_VERILOG)/sg13g2_udp.v $(FOUR_STATE_CELLS) $(FOUR_STATE_ENGINE_NETLIST) $(FOUR_STATE_TOP_NETLIST) \
	scripts/four_state/lzmf_four_state_tb.sv

four-state-netlist:
	rm -rf $(FOUR_STATE_NETLIST_DIR)
	mkdir -p $(FOUR_STATE_NETLIST_DIR)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $(STDCELL_VERILOG)/sg13g2_stdcell.v > $(FOUR_STATE_CELLS)
	grep -q 'buf #0.1 (Q, ' $(FOUR_STATE_CELLS) && ! grep -q '^\s*buf (Q' $(FOUR_STATE_CELLS)
	iverilog -g2012 -I tb/models -s lzmf_four_state_tb -o $(FOUR_STATE_NETLIST_DIR)/lzmf_four_state.vvp \
		$(FOUR_STATE_NETLIST_SOURCES) 2> $(FOUR_STATE_NETLIST_DIR)/compile.log || { cat $(FOUR_STATE_NETLIST_DIR)/compile.log; exit 1; }
	set -o pipefail; vvp -n $(FOUR_STATE_NETLIST_DIR)/lzmf_four_state.vvp +hold_off=$(FOUR_STATE_HOLD_OFF) \
		$(FOUR_STATE_ARGS) | tee $(FOUR_STATE_NETLIST_DIR)/simulation.log
	grep -q '^FOUR-STATE PASS$$' $(FOUR_STATE_NETLIST_DIR)/simulation.log

# Flat timing of the final netlists of both levels in OpenSTA, one session for each mode and
# corner and two sessions at a time. The netlists are written from the final databases with their
# antenna diodes, which the flow's 6_final.v leaves out although the SPEF names them.
#   make flat-timing FLAT_ENGINE_NETLIST=$(ENGINE_RESULTS)/6_final.v
# reads the flow's engine netlist instead and must fail on the SPEF lines that find no diode.
FLAT_DIR = build/flat_timing
comma := ,
empty :=
space := $(empty) $(empty)
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/lzmf_top.v
FLAT_ENGINE_NETLIST ?= $(FLAT_DIR)/lzmf_engine.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_ENGINE_SPEF ?= $(ENGINE_RESULTS)/6_final.spef
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 2
FLAT_WATCH ?= fault
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(addsuffix .$(corner),$(FLAT_MODES)))
WRITE_NETLIST = openroad -no_init -exit -threads 1 scripts/flat_timing/write_netlist.tcl

# Sign-off's parasitics carry the extracted capacitance times 1.12 at the slow corner and 0.88 at
# the fast one, with resistance unchanged. The flow's SPEF is copied with that capacitance unit.
FLAT_CAP_SCALE_slow = 1.12
FLAT_CAP_SCALE_typ = 1
FLAT_CAP_SCALE_fast = 0.88

.PHONY: flat-sessions

flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/lzmf_top.v $(FLAT_DIR)/lzmf_engine.v $(FLAT_DIR)/*.spef $(FLAT_DIR)/*.log $(FLAT_DIR)/*.txt
	$(if $(filter $(FLAT_DIR)/lzmf_engine.v,$(FLAT_ENGINE_NETLIST)),FLAT_ODB=$(FLAT_ENGINE_ODB) FLAT_NETLIST=$(FLAT_ENGINE_NETLIST) \
		$(WRITE_NETLIST) > $(FLAT_DIR)/lzmf_engine_netlist.log 2>&1 || { cat $(FLAT_DIR)/lzmf_engine_netlist.log; exit 1; })
	$(if $(filter $(FLAT_DIR)/lzmf_top.v,$(FLAT_TOP_NETLIST)),FLAT_ODB=$(FLAT_TOP_ODB) FLAT_NETLIST=$(FLAT_TOP_NETLIST) \
		$(WRITE_NETLIST) > $(FLAT_DIR)/lzmf_top_netlist.log 2>&1 || { cat $(FLAT_DIR)/lzmf_top_netlist.log; exit 1; })
	$(foreach corner,$(FLAT_CORNERS), \
		sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(FLAT_CAP_SCALE_$(corner)) PF/' $(FLAT_TOP_SPEF) > $(FLAT_DIR)/lzmf_top.$(corner).spef; \
		sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(FLAT_CAP_SCALE_$(corner)) PF/' $(FLAT_ENGINE_SPEF) > $(FLAT_DIR)/lzmf_engine.$(corner).spef;)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-sessions
	status=0; \
	for session in $(FLAT_SESSIONS); do \
		report=$(FLAT_DIR)/report_$$session.txt; \
		test -f $$report || echo "MISS: $$session wrote no report, see $(FLAT_DIR)/sta_$$session.log" > $$report; \
		grep -q '^FLAT TIMING PASS' $$report || status=1; \
		cat $$report >> $(FLAT_DIR)/report.txt; \
	done; \
	sed -n '/^Port timing/,/^outside clock may arrive earlier/p' $(FLAT_DIR)/report.txt > $(FLAT_DIR)/port_timing.txt; \
	cat $(FLAT_DIR)/port_timing.txt; \
	grep -h "^FIGURES\|^FLAT TIMING\|^MISS" $(FLAT_DIR)/report.txt; \
	$(PYTHON) scripts/flat_timing/margins.py $(FLAT_DIR)/report.txt --modes $(subst $(space),$(comma),$(FLAT_MODES)) \
		--corners $(subst $(space),$(comma),$(FLAT_CORNERS)) | tee $(FLAT_DIR)/margins.txt; \
	grep -q '^FLAT MARGINS PASS$$' $(FLAT_DIR)/margins.txt || status=1; \
	exit $$status

# The margins' judge must fail on run R47's flat timing (skew 0.587 ns at slow, hold +0.016 ns at
# fast in shift and capture) and pass on release 1.6's, run R44 (0.506 ns, +0.045 ns), each read
# from the FIGURES lines of its committed excerpt.
.PHONY: flat-margins-probe
flat-margins-probe:
	mkdir -p build
	! $(PYTHON) scripts/flat_timing/margins.py runs/flat/r47_watch.txt > build/flat_margins_r47.txt
	test $$(grep -c '^MISS: .* slow: skew 0.587 ns over' build/flat_margins_r47.txt) -eq 4
	test $$(grep -c '^MISS: .* fast: hold +0.016 ns under' build/flat_margins_r47.txt) -eq 2
	test $$(grep -c '^MISS' build/flat_margins_r47.txt) -eq 6
	$(PYTHON) scripts/flat_timing/margins.py runs/flat/r44_watch.txt > build/flat_margins_r44.txt
	grep -q '^FLAT MARGINS PASS$$' build/flat_margins_r44.txt
	grep -v '^FIGURES shift *fast' runs/flat/r44_watch.txt > build/flat_margins_short.txt
	! $(PYTHON) scripts/flat_timing/margins.py build/flat_margins_short.txt > build/flat_margins_short_out.txt
	grep -q '^MISS: shift fast: no FIGURES line' build/flat_margins_short_out.txt
	@echo "flat-margins-probe: R47 fails on 6 misses, R44 passes, a missing session fails"

flat-sessions: $(FLAT_SESSIONS:%=$(FLAT_DIR)/report_%.txt)

# A session that stops early writes no report, which the summary above counts as a miss
$(FLAT_DIR)/report_%.txt:
	FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_CAP_SCALE=$(FLAT_CAP_SCALE_$(subst .,,$(suffix $*))) \
		FLAT_REPORT=$@ FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
		FLAT_TOP_SPEF=$(FLAT_DIR)/lzmf_top$(suffix $*).spef FLAT_ENGINE_SPEF=$(FLAT_DIR)/lzmf_engine$(suffix $*).spef \
		FLAT_WATCH="$(FLAT_WATCH)" sta -no_init -exit -threads 1 scripts/flat_timing/flat_timing.tcl > $(FLAT_DIR)/sta_$*.log 2>&1 || true

# The scan checks skip a spare flop only while its outputs are open. Each case runs on a scratch
# copy of a routed level. With the flop's Q loading a spare inverter the chain check must fail on
# that flop, and with Q on a net without a load the flop must still be left off.
#   make spare-probe SPARE_PROBE_LEVEL=lzmf_top SPARE_PROBE_ODB=$(TOP_RESULTS)/6_final.odb
# probes the top, which reads the engine's chain file.
.PHONY: spare-probe
SPARE_PROBE_DIR = build/probes/spare
SPARE_PROBE_LEVEL ?= lzmf_engine
SPARE_PROBE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
SPARE_PROBE_CHAINS ?= $(ENGINE_CHAINS)
spare-probe:
	rm -rf $(SPARE_PROBE_DIR)
	mkdir -p $(SPARE_PROBE_DIR)
	for use in used open; do \
		PROBE_ODB=$(SPARE_PROBE_ODB) PROBE_OUT=$(SPARE_PROBE_DIR)/$$use.odb PROBE_USE=$$use \
			openroad -no_splash -exit -log $(SPARE_PROBE_DIR)/$$use.probe.log scripts/probes/use_spare.tcl > /dev/null \
			|| { tail -3 $(SPARE_PROBE_DIR)/$$use.probe.log; exit 1; }; \
		CHECK_LEVEL=$(SPARE_PROBE_LEVEL) CHECK_ODB=$(SPARE_PROBE_DIR)/$$use.odb CHECK_BLOCK_CHAINS=$(SPARE_PROBE_CHAINS) \
			openroad -no_splash -exit -log $(SPARE_PROBE_DIR)/$$use.log scripts/check_floorplan.tcl > /dev/null; \
		echo $$? > $(SPARE_PROBE_DIR)/$$use.status; \
		grep -h 'probe_spare_q' $(SPARE_PROBE_DIR)/$$use.probe.log; \
		grep -h '^FLOORPLAN \(scan_flops\|chain_flops\)' $(SPARE_PROBE_DIR)/$$use.log; \
	done
	test $$(cat $(SPARE_PROBE_DIR)/used.status) -ne 0
	grep -q '^FLOORPLAN chain_flops *FAIL .* 1 on none spare_[a-z0-9_]*_flop_0' $(SPARE_PROBE_DIR)/used.log
	grep -q '^FLOORPLAN scan_flops *PASS' $(SPARE_PROBE_DIR)/open.log
	grep -q '^FLOORPLAN chain_flops *PASS' $(SPARE_PROBE_DIR)/open.log

# Antenna probe with a stricter count than the kit's deck: only a recognised diode, not the
# diffusion of a driver, lets a gate take the higher ratio of a protected one. The kit's deck is
# edited at run time in a scratch folder. It is a probe that sign-off does not make, and it lists
# what it finds without failing.
.PHONY: antenna-probe antenna-check antenna-check-engine antenna-check-top
ANTENNA_PROBE_DIR = build/probes/antenna
ANTENNA_PROBE_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_PROBE_CELL ?= lzmf_top
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_TECH_JSON = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
# An edited deck $(1) on the GDS $(3) with top cell $(4), its report and log in $(2)
define antenna_deck_run
klayout -b -r $(1) -rd input=$(abspath $(3)) \
		-rd topcell=$(4) -rd report=$(abspath $(2))/antenna.lyrdb -rd threads=8 \
		-rd drc_json_default=$(KIT_DRC)/sg13g2_tech_default.json -rd drc_json=$(KIT_TECH_JSON) \
		> $(2)/klayout.log 2>&1 || { tail -20 $(2)/klayout.log; exit 1; }
endef
antenna-probe:
	rm -rf $(ANTENNA_PROBE_DIR)
	mkdir -p $(ANTENNA_PROBE_DIR)
	sed "s/^diode_presence = evaluate_nets(gate, { 'd' => diode }/diode_presence = evaluate_nets(gate, { 'd' => dantenna.join(dpantenna) }/" \
		$(KIT_DRC)/antenna.drc > $(ANTENNA_PROBE_DIR)/antenna_strict.drc
	grep -q "^diode_presence = evaluate_nets(gate, { 'd' => dantenna.join(dpantenna) }" $(ANTENNA_PROBE_DIR)/antenna_strict.drc
	$(call antenna_deck_run,$(ANTENNA_PROBE_DIR)/antenna_strict.drc,$(ANTENNA_PROBE_DIR),$(ANTENNA_PROBE_GDS),$(ANTENNA_PROBE_CELL))
	$(PYTHON) scripts/probes/antenna_items.py $(ANTENNA_PROBE_DIR)/antenna.lyrdb

# Antenna check on each level's GDS, with the metal and gates inside the macros and, at the top,
# inside the engines, which the router's count and sign-off's antenna check do not see. The kit's
# deck is edited at run time in a scratch folder with the edits that the sign-off command's help
# gives (section closing, ihp-sg13g2): the diode flag is dropped, and each layer's ratio counts
# only where no diffusion over 0.16 um2 (a diode or a driver) is joined yet, so that a driver or a
# diode protects a gate only from the metal on which it joins the gate's net. The recipe stops if
# an edit did not take. scripts/antenna_check.py then fails on every item of the report, except
# one of the cumulative metal rules at a ratio up to ANTENNA_CHECK_STAND (220 against the limit
# of 200, which that help says may stand), and lists those that stand.
ANTENNA_CHECK_DIR = build/antenna_check
ANTENNA_CHECK_STAND ?= 220
ANTENNA_CHECK_ENGINE_GDS ?= $(ENGINE_RESULTS)/6_final.gds
ANTENNA_CHECK_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
# The edited deck on level $(1)'s GDS $(2), judged; deck, report, log and summary in its folder
define antenna_check_run
rm -rf $(ANTENNA_CHECK_DIR)/$(1)
	mkdir -p $(ANTENNA_CHECK_DIR)/$(1)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(ANTENNA_CHECK_DIR)/$(1)/antenna_driver.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_CHECK_DIR)/$(1)/antenna_driver.drc
	grep -q '{ "d" => diode, var => ' $(ANTENNA_CHECK_DIR)/$(1)/antenna_driver.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_CHECK_DIR)/$(1)/antenna_driver.drc
	$(call antenna_deck_run,$(ANTENNA_CHECK_DIR)/$(1)/antenna_driver.drc,$(ANTENNA_CHECK_DIR)/$(1),$(2),$(1))
	set -o pipefail; $(PYTHON) scripts/antenna_check.py --stand $(ANTENNA_CHECK_STAND) $(ANTENNA_CHECK_DIR)/$(1)/antenna.lyrdb \
		| tee $(ANTENNA_CHECK_DIR)/$(1)/summary.txt
endef
antenna-check: antenna-check-engine antenna-check-top
antenna-check-engine: $(ANTENNA_CHECK_ENGINE_GDS)
	$(call antenna_check_run,lzmf_engine,$<)
antenna-check-top: $(ANTENNA_CHECK_TOP_GDS)
	$(call antenna_check_run,lzmf_top,$<)

# Probe of the own deck signoff/rules/tm2_wide_space.drc, which the sign-off command runs at both
# levels ([decks] own): the deck on a small GDS of scripts/probes/topmetal2_probe.py must mark the
# two pairs that break TM2.bR and nothing else, and then the kit's deck is run on the same GDS for
# comparison (its items are listed, not judged).
.PHONY: topmetal2-probe
TOPMETAL2_PROBE_DIR = build/probes/topmetal2
KIT_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
topmetal2-probe:
	rm -rf $(TOPMETAL2_PROBE_DIR)
	mkdir -p $(TOPMETAL2_PROBE_DIR)
	$(PYTHON_EXE) scripts/probes/topmetal2_probe.py write $(TOPMETAL2_PROBE_DIR)/probe.gds
	klayout -b -r signoff/rules/tm2_wide_space.drc -rd input=$(abspath $(TOPMETAL2_PROBE_DIR))/probe.gds \
		-rd top_cell=topmetal2_probe -rd report=$(abspath $(TOPMETAL2_PROBE_DIR))/own.lyrdb \
		> $(TOPMETAL2_PROBE_DIR)/own.log 2>&1 || { tail -20 $(TOPMETAL2_PROBE_DIR)/own.log; exit 1; }
	$(PYTHON) scripts/probes/topmetal2_probe.py judge $(TOPMETAL2_PROBE_DIR)/own.lyrdb
	klayout -b -r $(KIT_DRC_DECK) -rd input=$(abspath $(TOPMETAL2_PROBE_DIR))/probe.gds -rd topcell=topmetal2_probe \
		-rd report=$(abspath $(TOPMETAL2_PROBE_DIR))/kit.lyrdb -rd tables=topmetal2 -rd threads=4 \
		-rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true \
		> $(TOPMETAL2_PROBE_DIR)/kit.log 2>&1 || { tail -20 $(TOPMETAL2_PROBE_DIR)/kit.log; exit 1; }
	grep -q 'Executing rule TM2.bR' $(TOPMETAL2_PROBE_DIR)/kit.log
	echo "kit's deck, TopMetal2 table: $$(grep -c '<item>' $(TOPMETAL2_PROBE_DIR)/kit.lyrdb) items"

# clk arrival of each group of the top's clock tree, as flow/lzmf_top/clock_tree.tcl groups its
# sinks, slow corner. A probe for tuning the tree, not a check. By default the routed top with its
# extraction; CLOCK_GROUPS_SPEF= gives the placement estimate, with CLOCK_GROUPS_WIRE="R C" as its
# clock wire, and CLOCK_GROUPS_AGAINST names a run's arrivals to compare the groups' middles with.
.PHONY: clock-groups-probe
CLOCK_GROUPS_DIR = build/probes/clock_groups
CLOCK_GROUPS_ODB ?= $(TOP_RESULTS)/6_final.odb
CLOCK_GROUPS_SPEF ?= $(TOP_RESULTS)/6_final.spef
CLOCK_GROUPS_WIRE ?=
CLOCK_GROUPS_MODE ?= func
CLOCK_GROUPS_NAME ?= $(basename $(notdir $(CLOCK_GROUPS_ODB)))_$(CLOCK_GROUPS_MODE)$(if $(CLOCK_GROUPS_SPEF),,_estimate)
CLOCK_GROUPS_AGAINST ?=
clock-groups-probe:
	mkdir -p $(CLOCK_GROUPS_DIR)
	CLOCK_GROUPS_ODB=$(CLOCK_GROUPS_ODB) CLOCK_GROUPS_SPEF=$(CLOCK_GROUPS_SPEF) CLOCK_GROUPS_WIRE="$(CLOCK_GROUPS_WIRE)" \
		CLOCK_GROUPS_MODE=$(CLOCK_GROUPS_MODE) CLOCK_GROUPS_VIEWS=$(VIEWS) CLOCK_GROUPS_OUT=$(CLOCK_GROUPS_DIR)/$(CLOCK_GROUPS_NAME).txt \
		openroad -no_splash -exit -threads 4 -log $(CLOCK_GROUPS_DIR)/$(CLOCK_GROUPS_NAME).log scripts/probes/clock_groups.tcl > /dev/null \
		|| { tail -5 $(CLOCK_GROUPS_DIR)/$(CLOCK_GROUPS_NAME).log; exit 1; }
	grep -q '^CLOCK GROUPS: ' $(CLOCK_GROUPS_DIR)/$(CLOCK_GROUPS_NAME).log
	$(PYTHON) scripts/probes/clock_groups.py $(CLOCK_GROUPS_DIR)/$(CLOCK_GROUPS_NAME).txt $(VIEWS)/lzmf_engine_slow.lib \
		$(if $(CLOCK_GROUPS_AGAINST),--against $(CLOCK_GROUPS_AGAINST)) | tee $(CLOCK_GROUPS_DIR)/$(CLOCK_GROUPS_NAME).groups.txt
