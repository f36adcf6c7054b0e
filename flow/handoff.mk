# Hand-off views of both levels from their final databases, included by the top Makefile

HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
HANDOFF_ENGINE_GDS ?= $(ENGINE_RESULTS)/6_final.gds
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_ENGINE_CHAINS ?= $(ENGINE_CHAINS)
HANDOFF_TOP_CHAINS ?= $(TOP_CHAINS)
HANDOFF_MODES = func shift capture bist
HANDOFF_THREADS = 2

HANDOFF_OPENROAD = openroad -no_splash -exit -threads $(HANDOFF_THREADS)

# Runs an OpenROAD script with the settings given before it. $(1): settings, $(2): script, $(3): log
define handoff_run
	$(1) HANDOFF_VIEWS=$(HANDOFF_VIEWS) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(3).log $(2) > /dev/null \
		|| { tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }
	! grep -H '^\[ERROR' $(HANDOFF_LOGS)/$(3).log

endef

# The views take every input from the files that the flow left, none of which is a prerequisite,
# so that this target never starts the flow.
.PHONY: views
views:
	@for file in $(HANDOFF_ENGINE_ODB) $(HANDOFF_ENGINE_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) \
		$(HANDOFF_VIEWS)/lzmf_engine.lef $(HANDOFF_VIEWS)/lzmf_engine_slow.lib $(HANDOFF_VIEWS)/lzmf_engine_typ.lib \
		$(HANDOFF_VIEWS)/lzmf_engine_fast.lib $(HANDOFF_ENGINE_CHAINS) $(HANDOFF_TOP_CHAINS); do \
		test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lzmf_engine $(HANDOFF)/lzmf_top $(HANDOFF_LOGS)

# Engine: layout and abstract views as the top was built with them
	cp $(HANDOFF_ENGINE_GDS) $(HANDOFF)/lzmf_engine/lzmf_engine.gds
	cp $(HANDOFF_VIEWS)/lzmf_engine.lef $(HANDOFF)/lzmf_engine/lzmf_engine.lef
	for corner in slow typ fast; do \
		cp $(HANDOFF_VIEWS)/lzmf_engine_$$corner.lib $(HANDOFF)/lzmf_engine/lzmf_engine_$$corner.lib || exit 1; \
	done

# Engine: netlists, parasitics and constraints
	$(call handoff_run,HANDOFF_LEVEL=lzmf_engine HANDOFF_ODB=$(HANDOFF_ENGINE_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_engine,scripts/handoff/netlist.tcl,lzmf_engine_netlist)
	$(call handoff_run,HANDOFF_LEVEL=lzmf_engine HANDOFF_ODB=$(HANDOFF_ENGINE_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_engine,scripts/handoff/spef.tcl,lzmf_engine_spef)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,HANDOFF_LEVEL=lzmf_engine HANDOFF_ODB=$(HANDOFF_ENGINE_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_engine HANDOFF_MODE=$(mode),scripts/handoff/sdc.tcl,lzmf_engine_$(mode)_sdc))

# Top: layout, netlists, parasitics and constraints
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/lzmf_top/lzmf_top.gds
	$(call handoff_run,HANDOFF_LEVEL=lzmf_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_top,scripts/handoff/netlist.tcl,lzmf_top_netlist)
	$(call handoff_run,HANDOFF_LEVEL=lzmf_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_top,scripts/handoff/spef.tcl,lzmf_top_spef)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,HANDOFF_LEVEL=lzmf_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_top HANDOFF_MODE=$(mode),scripts/handoff/sdc.tcl,lzmf_top_$(mode)_sdc))

# Top: Liberty at each corner in a session of its own, and the abstract LEF
	$(foreach corner,slow typ fast,$(call handoff_run,HANDOFF_LEVEL=lzmf_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_DIR=$(HANDOFF)/lzmf_top HANDOFF_CORNER=$(corner),scripts/handoff/top_views.tcl,lzmf_top_$(corner)_views))

# Scan chains with names as the netlists spell them, and the memory test sequence
	sed 's/\\\([][]\)/\1/g' $(HANDOFF_ENGINE_CHAINS) > $(HANDOFF)/lzmf_engine/lzmf_engine_chains.txt
	sed 's/\\\([][]\)/\1/g' $(HANDOFF_TOP_CHAINS) > $(HANDOFF)/lzmf_top/lzmf_top_chains.txt
	tclsh scripts/handoff/tap_sequence.tcl rtl/lzmf_tap.sv rtl/lzmf_pkg.sv $(HANDOFF)/lzmf_top/lzmf_top_mbist.svf

# The engine's views must be the very files that the top was built with
	cmp $(HANDOFF_VIEWS)/lzmf_engine.lef $(HANDOFF)/lzmf_engine/lzmf_engine.lef
	for corner in slow typ fast; do \
		cmp $(HANDOFF_VIEWS)/lzmf_engine_$$corner.lib $(HANDOFF)/lzmf_engine/lzmf_engine_$$corner.lib || exit 1; \
	done

# Manifest
	cd $(HANDOFF) && { \
		echo "# file size sha256"; \
		for file in $$(find lzmf_engine lzmf_top -type f | sort); do \
			echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
		done; \
	} > MANIFEST
	cat $(HANDOFF)/MANIFEST
