# Reset-domain crossings of the top's RTL, included by the top Makefile

.PHONY: rdc

# Every crossing goes to build/rdc/crossings.txt. The check fails on a crossing that
# scripts/rdc/allowed.toml does not allow and on an allow entry that matches nothing.
rdc:
	$(PYTHON) scripts/rdc/rdc.py --design designs/lzmf_top.json --allowed scripts/rdc/allowed.toml --out build/rdc
