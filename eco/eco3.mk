# ECO 3 saturation interrupt enable, the metal revision

ECO3_DIR ?= build/eco3
ECO3_PATCHES ?= eco/eco1_rounding.patch eco/eco2_status.patch eco/eco3_satirq.patch
ECO3_BENCH_PATCHES := eco/eco2_bench.patch eco/eco3_bench.patch
ECO3_DESIGN := eco/design_eco3.json
ECO3_CONFIG := signoff/minv_eco3.toml
ECO3_RTL := $(patsubst rtl/%,$(ECO3_DIR)/rtl/%,$(ECO_SOURCE_RTL))
ECO3_CASES := $(ECO3_DIR)/cases
ECO3_TB := $(ECO3_DIR)/tb

.PHONY: eco3-rtl eco3-tb eco3-patch-check

# Patched copy of the RTL, ECO 1 and ECO 2 first
eco3-rtl: $(ECO3_DIR)/rtl/patched

$(ECO3_DIR)/rtl/patched: $(ECO3_PATCHES) $(ECO_SOURCE_RTL)
	rm -rf $(ECO3_DIR)/rtl
	mkdir -p $(ECO3_DIR)
	cp -r rtl $(ECO3_DIR)/rtl
	@for patch in $(ECO3_PATCHES); do \
	  echo "eco3-rtl: $$patch"; \
	  patch -s -p1 -d $(ECO3_DIR) < $$patch || exit 1; \
	done
	@touch $@

$(ECO3_RTL): $(ECO3_DIR)/rtl/patched

# Patched copy of the testbench, the ECO 2 bench patch first
eco3-tb: $(ECO3_TB)/patched

$(ECO3_TB)/patched: $(wildcard $(ECO3_BENCH_PATCHES)) $(wildcard tb/*)
	rm -rf $(ECO3_TB)
	mkdir -p $(ECO3_DIR)
	cp -r tb $(ECO3_TB)
	@for patch in $(ECO3_BENCH_PATCHES); do \
	  test -f $$patch || { echo "eco3-tb: $$patch is missing"; exit 1; }; \
	  echo "eco3-tb: $$patch"; \
	  patch -s -p1 -d $(ECO3_DIR) < $$patch || exit 1; \
	done
	@touch $@

# Every RTL and bench patch applies in order on fresh copies, with no fuzz
eco3-patch-check:
	@rm -rf $(ECO3_DIR)/patch_check && mkdir -p $(ECO3_DIR)/patch_check && cp -r rtl tb $(ECO3_DIR)/patch_check/
	@for patch in $(ECO3_PATCHES) $(ECO3_BENCH_PATCHES); do \
	  patch -s --fuzz=0 -p1 -d $(ECO3_DIR)/patch_check < $$patch || { echo "eco3-patch-check: $$patch does not apply"; exit 1; }; \
	  echo "eco3-patch-check: $$patch applies"; \
	done

# ECO 2 layout and its scan chains, the start of ECO 3, copied once ECO 2 has written them
ECO3_BASE := $(ECO3_DIR)/base
ECO3_REGISTER_MAP := eco/eco3_register_map.txt

.PHONY: eco3-base eco3-netlist eco3 eco3-gds eco3-compare eco3-equivalence eco3-checks eco3-changes eco3-changes-bad

eco3-base:
	rm -rf $(ECO3_BASE)
	mkdir -p $(ECO3_BASE)
	cp $(addprefix $(ECO2_DIR)/final.,odb def v spef gds) $(ECO2_DIR)/chains.txt $(ECO3_BASE)/
	cd $(ECO3_BASE) && sha256sum final.* chains.txt > sha256.txt

$(addprefix $(ECO3_BASE)/,final.odb final.def final.v final.spef chains.txt):
	@echo "eco3: no ECO 2 layout in $(ECO3_BASE); run make eco3-base after make eco2"
	@exit 1

# Rewiring of the ECO 2 netlist: the patched netlist, its chains and the pins for the layout
ECO3_NETLIST := $(ECO3_DIR)/eco3.v
ECO3_CHAINS := $(ECO3_DIR)/chains.txt
ECO3_WIRING := $(ECO3_DIR)/eco3_wiring.txt

eco3-netlist: $(ECO3_NETLIST)

$(ECO3_NETLIST) $(ECO3_CHAINS) $(ECO3_WIRING) &: eco/eco3_netlist.py eco/eco2_netlist.py eco/eco_spares.py $(ECO3_REGISTER_MAP) \
  $(ECO3_BASE)/final.v $(ECO3_BASE)/final.def $(ECO3_BASE)/chains.txt
	@mkdir -p $(ECO3_DIR)/reports
	$(PYTHON) eco/eco3_netlist.py --netlist $(ECO3_BASE)/final.v --def $(ECO3_BASE)/final.def --chains $(ECO3_BASE)/chains.txt \
	  --register-map $(ECO3_REGISTER_MAP) --out $(ECO3_NETLIST) --chains-out $(ECO3_CHAINS) --wiring $(ECO3_WIRING) \
	  --record $(ECO3_DIR)/reports/eco3_patch.tsv

# Rewire the routed database, route the nets whose pins changed with every
# other wire held, splice their wiring into the DEF, then check and time it
eco3: $(ECO3_DIR)/final.odb

$(ECO3_DIR)/patched.def $(ECO3_DIR)/rerouted_nets.txt &: eco/eco3_stage.tcl $(ECO3_WIRING) $(ECO3_BASE)/final.odb $(FLOW_TIMING) $(FLOW_COMMON)
	@mkdir -p $(ECO3_DIR)/reports
	@echo "eco3: rewiring, log in $(ECO3_DIR)/stage.log"
	@FLOW_BUILD=$(ECO3_DIR) FLOW_SDC=$(PNR_SDC) FLOW_RTL="$(ECO3_RTL)" ECO_WIRING=$(ECO3_WIRING) \
	  $(PNR_RUN) eco/eco3_stage.tcl > $(ECO3_DIR)/stage.log 2>&1 || { tail -n 30 $(ECO3_DIR)/stage.log; exit 1; }
	@grep '^eco3:' $(ECO3_DIR)/stage.log
	@head -n 8 $(ECO3_DIR)/reports/eco3_unrouted.txt

$(ECO3_DIR)/routed.def: eco/eco3_route.tcl $(ECO3_DIR)/patched.def $(ECO3_DIR)/rerouted_nets.txt $(FLOW_COMMON)
	@echo "eco3: routing, log in $(ECO3_DIR)/route.log"
	@FLOW_BUILD=$(ECO3_DIR) $(PNR_RUN) eco/eco3_route.tcl > $(ECO3_DIR)/route.log 2>&1 || { tail -n 30 $(ECO3_DIR)/route.log; exit 1; }
	@grep '^eco3 route:' $(ECO3_DIR)/route.log

$(ECO3_DIR)/final.def: eco/eco3_splice.py $(ECO3_DIR)/patched.def $(ECO3_DIR)/routed.def $(ECO3_DIR)/rerouted_nets.txt
	$(PYTHON) eco/eco3_splice.py --patched $(ECO3_DIR)/patched.def --routed $(ECO3_DIR)/routed.def \
	  --nets $(ECO3_DIR)/rerouted_nets.txt --out $@

$(ECO3_DIR)/final.odb $(ECO3_DIR)/final.v $(ECO3_DIR)/final.spef &: eco/eco3_final.tcl $(ECO3_DIR)/final.def $(FLOW_TIMING) $(FLOW_COMMON)
	@echo "eco3: database, checks and timing, log in $(ECO3_DIR)/final.log"
	@FLOW_BUILD=$(ECO3_DIR) FLOW_SDC=$(PNR_SDC) FLOW_RTL="$(ECO3_RTL)" \
	  $(PNR_RUN) eco/eco3_final.tcl > $(ECO3_DIR)/final.log 2>&1 || { tail -n 30 $(ECO3_DIR)/final.log; exit 1; }
	@head -n 5 $(ECO3_DIR)/reports/eco3.txt
	@cat $(ECO3_DIR)/reports/eco3_routed.txt

# The layout's netlist must have exactly the rewired netlist's cells and connections
eco3-compare: $(ECO3_DIR)/final.v $(ECO3_NETLIST)
	$(PYTHON) eco/eco3_compare.py --expected $(ECO3_NETLIST) --layout $(ECO3_DIR)/final.v

# GDS of the metal revision
eco3-gds: $(ECO3_DIR)/final.gds

$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final.def scripts/merge_gds.py
	@echo "eco3-gds: log in $(ECO3_DIR)/gds.log"
	@$(PYTHON) scripts/merge_gds.py --def $(ECO3_DIR)/final.def --top minv --lyt $(GDS_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --allow-empty 'fakeram7_64x256' --gds $(GDS_CELLS) --out $@ > $(ECO3_DIR)/gds.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(ECO3_DIR)/gds.log; exit 1; }
	@grep '^merge_gds: .*instances' $(ECO3_DIR)/gds.log

# Equivalence of the metal revision with the patched RTL
# The chain runs as for ECO 2, from a guide synthesis with the base's choices,
# on copies of the netlists in which the spare flop takes the name of the RTL
# register that the register map pairs it with.
ECO3_EQ_DIR := $(ECO3_DIR)/equivalence
ECO3_EQ_GUIDE := $(ECO3_EQ_DIR)/guide/synth/minv.v

eco3-equivalence: $(ECO3_DIR)/rtl/patched $(ECO1_BASE)/synth.v $(ECO3_NETLIST) $(ECO3_DIR)/final.v $(ECO3_REGISTER_MAP) eco/eco_register_map.py
	rm -rf $(ECO3_EQ_DIR)
	$(MAKE) --no-print-directory equivalence-guide EQ_GUIDE_DIR=$(ECO3_EQ_DIR)/guide EQ_GUIDE_BASE=$(ECO1_BASE)/synth.v EQ_GUIDE_RTL="$(ECO3_RTL)"
	@mkdir -p $(ECO3_EQ_DIR)/mapped
	@for netlist in $(ECO3_NETLIST) $(ECO3_DIR)/final.v; do \
	  $(PYTHON) eco/eco_register_map.py --map $(ECO3_REGISTER_MAP) --golden $(ECO3_EQ_GUIDE) --netlist $$netlist \
	    --out $(ECO3_EQ_DIR)/mapped/$$(basename $$netlist) || exit 1; \
	done
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO3_EQ_GUIDE) EQ_HINTS=$(ECO3_EQ_DIR)/guide/synth/stages \
	  EQ_DIR=$(ECO3_EQ_DIR)/rtl RTL_FILES="$(ECO3_RTL)"
	@golden=$(ECO3_EQ_GUIDE); \
	  for netlist in $(ECO3_EQ_DIR)/mapped/eco3.v $(ECO3_EQ_DIR)/mapped/final.v; do \
	    $(MAKE) --no-print-directory equivalence-netlists EQ_GOLDEN=$$golden EQ_NETLIST=$$netlist \
	      EQ_DIR=$(ECO3_EQ_DIR)/$$(basename $$netlist .v) EQ_IGNORED_CELLS='$(TAP_CELLS)' || exit 1; \
	    golden=$$netlist; \
	  done
	@echo "eco3-equivalence: every proof of the chain passed, so $(ECO3_DIR)/final.v is equivalent to the patched RTL"

# The project's own checks on the metal revision, with the spare flop on chain 13 and the macros where the base has them
eco3-checks: $(ECO3_DIR)/final.def $(ECO3_CHAINS) $(ECO3_DIR)/rtl/patched
	$(MAKE) --no-print-directory scan_shift xcheck xcheck_netlist reset_assertion check_targets \
	  CHECKS_DIR=$(ECO3_DIR)/checks RTL_FILES="$(ECO3_RTL)" SCAN_NETLIST=$(ECO3_DIR)/final.v SCAN_CHAINS=$(ECO3_CHAINS) \
	  RESET_NETLISTS=$(ECO3_DIR)/final.v TARGETS_DEF=$(ECO3_DIR)/final.def TARGETS_FLAGS=--rounding
	$(MAKE) --no-print-directory check_floorplan_eco FLOORPLAN_ECO_DEF=$(ECO3_DIR)/final.def

# The instances-touched table against ECO 2, and the same against the base
eco3-changes: $(ECO3_DIR)/final.def
	$(PYTHON) eco/eco3_changes.py --start $(ECO3_BASE)/final.def --result $(ECO3_DIR)/final.def --name eco3 \
	  --list $(ECO3_DIR)/reports/eco3_touched.tsv --summary $(ECO3_DIR)/reports/eco3_touched.txt
	$(PYTHON) eco/eco_changes.py --start $(ECO1_BASE)/final.def --result $(ECO3_DIR)/final.def --name "metal revision" \
	  --list $(ECO3_DIR)/reports/revision_touched.tsv --summary $(ECO3_DIR)/reports/revision_touched.txt

# The table must fail on a result with one cell moved by a site and one filler removed
eco3-changes-bad: $(ECO3_DIR)/final.def
	@mkdir -p $(ECO3_DIR)/bad
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, moved = re.subn(r"(- spare_regs_nand2_5 \S+ \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  text, removed = re.subn(r"\n    - FILLER\S* FILLER\S+ [^\n]*;", "", text, count=1); \
	  assert moved == 1 and removed == 1; open(sys.argv[2], "w").write(text)' $(ECO3_DIR)/final.def $(ECO3_DIR)/bad/final.def
	@$(PYTHON) eco/eco3_changes.py --start $(ECO3_BASE)/final.def --result $(ECO3_DIR)/bad/final.def --name eco3-bad \
	  --list $(ECO3_DIR)/bad/touched.tsv --summary $(ECO3_DIR)/bad/touched.txt > $(ECO3_DIR)/bad/changes.log 2>&1; \
	  status=$$?; grep FAIL $(ECO3_DIR)/bad/changes.log; \
	  test $$status = 1 && grep -q 'FAIL 1 cells moved' $(ECO3_DIR)/bad/changes.log && grep -q 'FAIL 1 cells removed' $(ECO3_DIR)/bad/changes.log && \
	  echo "eco3-changes-bad: the table fails on the moved cell and the removed filler" || \
	  { echo "eco3-changes-bad: the table did not fail as it should"; exit 1; }

# Picture of the metal revision around minv_regs: the spares put to use and the
# rerouted nets (committed as doc/images/metal_revision.png)
.PHONY: metal-picture

metal-picture: doc/images/metal_revision.png

doc/images/metal_revision.png: $(ECO3_DIR)/final.def $(ECO3_DIR)/reports/eco3_touched.tsv eco/eco3_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO3_DIR)/final.def FLOW_IMAGE=$@ ECO_TOUCHED=$(ECO3_DIR)/reports/eco3_touched.tsv \
	  FLOW_RESOLUTION=0.02 openroad -exit eco/eco3_picture.tcl > $(ECO3_DIR)/picture.log 2>&1 || \
	  { tail -n 20 $(ECO3_DIR)/picture.log; exit 1; }
	@grep '^eco3 picture:' $(ECO3_DIR)/picture.log
