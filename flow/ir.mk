# Static IR drop of both levels at 1.25 times the heavier of the workload and the memory test,
# included by the top Makefile

.PHONY: ir-drop

# Databases, and the per-instance power of the workload from the sign-off runs. A SPEF of "none"
# estimates the parasitics of the memory test from placement, for a database without extraction.
IR_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
IR_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
IR_ENGINE_SPEF ?= $(ENGINE_RESULTS)/6_final.spef
IR_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
IR_ENGINE_POWER ?= build/signoff/lzmf_engine/power/instances.tsv
IR_TOP_POWER ?= build/signoff/lzmf_top/power/instances.tsv

# Memory test: a window in the middle of the gate-level run on the final netlists. The engine
# takes the activity of u_ch0_primary.
IR_BUILD = build/ir
IR_VCD ?= $(IR_BUILD)/mbist.vcd
# The bench's dump, from which scripts/ir/vcd_drop_reals.py leaves out the memory models' real
# variables: OpenSTA's read_vcd stops ("stoll") on a real whose identifier begins with '#' (run R17)
IR_RAW_VCD = $(IR_BUILD)/mbist_bench.vcd
IR_TOP_SCOPE ?= mbist_dump/bench/dut
IR_ENGINE_SCOPE ?= $(IR_TOP_SCOPE)/u_ch0_primary

# Typical corner. The limit of 2% a rail at 1.25 times the heavier load is shared out between
# the levels as in Floorplan and clocking, IR drop. IR_SCALE=40 must fail.
IR_SCALE ?= 1.25
IR_SUPPLY_V = 1.20
IR_ENGINE_LIMIT_PCT = 0.75
IR_TOP_LIMIT_PCT = 1.25
IR_SUM_LIMIT_PCT = 2.0
IR_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
IR_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IR_STDCELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IR_ENGINE_LIBERTY = $(IR_STDCELL_LIBERTY) \
	$(IR_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(IR_SRAM_LIB)/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
IR_TOP_LIBERTY = $(IR_STDCELL_LIBERTY) \
	$(IR_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(VIEWS)/lzmf_engine_typ.lib

IR_INPUTS = $(IR_ENGINE_ODB) $(IR_TOP_ODB) $(IR_ENGINE_POWER) $(IR_TOP_POWER) $(IR_TECH_LEF) \
	$(IR_ENGINE_LIBERTY) $(IR_TOP_LIBERTY) $(filter-out none,$(IR_ENGINE_SPEF) $(IR_TOP_SPEF))

# Runs one OpenROAD session, which must end on its summary line. $(1): variables and script,
# $(2): log, $(3): summary line
define ir_run
	@mkdir -p $(dir $(2))
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@tail -n 1 $(2) | grep '$(3)' || { tail -20 $(2); echo "$(2) ends early"; exit 1; }
endef

IR_MEMORY_TEST = POWER_SDC=constraints/$(1)/bist.sdc POWER_VCD=$(IR_VCD) POWER_OUT=$(IR_BUILD)/$(1)/memory_test.tsv \
	openroad -no_splash -exit -threads 1 scripts/ir/memory_test_power.tcl
IR_ANALYSIS = IR_LEVEL=$(1) IR_OUT=$(IR_BUILD)/$(1) IR_MEMORY_TEST=$(IR_BUILD)/$(1)/memory_test.tsv \
	IR_SCALE=$(IR_SCALE) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_TECH_LEF=$(IR_TECH_LEF) IR_SUM_LIMIT_PCT=$(IR_SUM_LIMIT_PCT) \
	openroad -no_splash -exit -threads 1 scripts/ir/ir_drop.tcl > $(IR_BUILD)/$(1)/ir.log 2>&1

ir-drop:
	@for file in $(IR_INPUTS); do test -f $$file || { echo "ir-drop: $$file is missing"; exit 1; }; done
	@rm -rf $(IR_BUILD)/lzmf_engine $(IR_BUILD)/lzmf_top $(IR_VCD) $(IR_RAW_VCD)
	@mkdir -p $(dir $(IR_VCD))
	$(MAKE) --no-print-directory mbist-gate GATE_DUMP=1 GATE_DUMP_VCD=$(IR_RAW_VCD)
	$(PYTHON) scripts/ir/vcd_drop_reals.py $(IR_RAW_VCD) $(IR_VCD)

	$(call ir_run,POWER_ODB=$(IR_ENGINE_ODB) POWER_SPEF=$(filter-out none,$(IR_ENGINE_SPEF)) \
		POWER_LIBERTY="$(IR_ENGINE_LIBERTY)" POWER_SCOPE=$(IR_ENGINE_SCOPE) \
		$(call IR_MEMORY_TEST,lzmf_engine),$(IR_BUILD)/lzmf_engine/memory_test.log,^memory test power)
	$(call ir_run,POWER_ODB=$(IR_TOP_ODB) POWER_SPEF=$(filter-out none,$(IR_TOP_SPEF)) \
		POWER_LIBERTY="$(IR_TOP_LIBERTY)" POWER_SCOPE=$(IR_TOP_SCOPE) \
		$(call IR_MEMORY_TEST,lzmf_top),$(IR_BUILD)/lzmf_top/memory_test.log,^memory test power)

	$(call ir_run,IR_ODB=$(IR_TOP_ODB) IR_BLOCK_MASTER=lzmf_engine IR_STRAPS_ODB=$(IR_BUILD)/lzmf_top/straps.odb \
		openroad -no_splash -exit -threads 1 scripts/ir/block_straps.tcl,$(IR_BUILD)/lzmf_top/straps.log,^block straps)

	@echo "$(IR_BUILD)/lzmf_engine/ir.log $(IR_BUILD)/lzmf_top/ir.log"
	@IR_ODB=$(IR_ENGINE_ODB) IR_WORKLOAD=$(IR_ENGINE_POWER) IR_LIMIT_PCT=$(IR_ENGINE_LIMIT_PCT) IR_SOURCE_LAYER=TopMetal1 \
		IR_BLOCK_MASTER= IR_BLOCK_FIGURES= $(call IR_ANALYSIS,lzmf_engine); \
	engine=$$?; \
	IR_ODB=$(IR_BUILD)/lzmf_top/straps.odb IR_WORKLOAD=$(IR_TOP_POWER) IR_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) IR_SOURCE_LAYER=TopMetal2 \
		IR_BLOCK_MASTER=lzmf_engine IR_BLOCK_FIGURES=$(IR_BUILD)/lzmf_engine/figures.txt $(call IR_ANALYSIS,lzmf_top); \
	top=$$?; \
	for level in lzmf_engine lzmf_top; do \
		cat $(IR_BUILD)/$$level/report.txt 2>/dev/null || { tail -5 $(IR_BUILD)/$$level/ir.log; echo "$$level: no report"; }; \
	done; \
	for level in lzmf_engine lzmf_top; do for net in VDD VSS; do \
		python3 scripts/ir/drop_map.py $(IR_BUILD)/$$level/$$net.voltage.csv $(IR_SUPPLY_V) $$net \
			$(IR_BUILD)/$$level/$${net}_drop.png $$([ $$level = lzmf_top ] && echo 10 || echo 5) || exit 1; \
	done; done; \
	test $$engine -eq 0 -a $$top -eq 0 -a $$(cat $(IR_BUILD)/*/report.txt | grep -c '^IR DROP PASS') -eq 6
