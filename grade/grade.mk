# 1 GHz speed grade (minv_1ghz): RTL copy, schedule, vectors

GRADE_DIR ?= build/grade
GRADE_DESIGN := grade/design_1ghz.json
GRADE_CONFIG := signoff/minv_1ghz.toml
GRADE_STAGES := model/stages/minv_1ghz.txt
GRADE_RTL := $(patsubst rtl/%,$(GRADE_DIR)/rtl/%,$(ECO_SOURCE_RTL))
GRADE_CASES := $(GRADE_DIR)/cases
GRADE_VECTORS := $(GRADE_CASES)/workload.hex $(GRADE_CASES)/random.hex
GRADE_SDC := constraints/func_1ghz.sdc

.PHONY: grade-rtl grade-schedule

# The grade's RTL is the metal revision's RTL, with the schedule package
# generated again from the grade's stage table
grade-rtl: $(GRADE_DIR)/rtl/patched

$(GRADE_DIR)/rtl/patched: $(ECO3_DIR)/rtl/patched $(GRADE_STAGES) model/schedule.py
	rm -rf $(GRADE_DIR)/rtl
	mkdir -p $(GRADE_DIR)
	cp -r $(ECO3_DIR)/rtl $(GRADE_DIR)/rtl
	rm -f $(GRADE_DIR)/rtl/patched
	$(PYTHON) model/schedule.py gen --stages $(GRADE_STAGES) --package $(GRADE_DIR)/rtl/minv_schedule_pkg.sv > $(GRADE_DIR)/schedule_gen.log 2>&1 || \
	  { tail -n 5 $(GRADE_DIR)/schedule_gen.log; exit 1; }
	@tail -n 1 $(GRADE_DIR)/schedule_gen.log
	@touch $@

$(GRADE_RTL): $(GRADE_DIR)/rtl/patched

# The schedule check of the grade's package against the grade's stage table
grade-schedule: $(GRADE_DIR)/rtl/patched
	$(PYTHON) model/schedule.py check --stages $(GRADE_STAGES) --package $(GRADE_DIR)/rtl/minv_schedule_pkg.sv

# Vectors of the rounding revision under the names that the testbench reads
$(GRADE_CASES)/workload.hex: tests/cases/workload_eco.hex
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_CASES)/random.hex: tests/cases/random_eco.hex
	@mkdir -p $(@D)
	cp $< $@

# Synthesis and layout of the grade, in folders of its own
GRADE_FLOW = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_DIR)/pnr PNR_NETLIST=$(GRADE_DIR)/synth/minv.v \
  PNR_SDC=$(GRADE_SDC) FLOW_RTL="$(GRADE_RTL)" PNR_VARIANT_SETTINGS=flow/settings_1ghz.tcl \
  PNR_IMAGE=$(GRADE_DIR)/pnr/reports/placement_small.png \
  SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_DESIGN=$(GRADE_DESIGN) SYNTH_SDC=$(GRADE_SDC) SYNTH_RTL="$(GRADE_RTL)"

.PHONY: grade-synth grade-place grade-route-trial grade-route-trial-only grade-gds grade-early grade-check-floorplan \
  grade-check-floorplan-bad grade-equivalence grade-pin-order grade-checks signoff-grade

grade-synth: $(GRADE_DIR)/rtl/patched
	$(GRADE_FLOW) $(GRADE_DIR)/synth/minv.v

grade-place: grade-synth
	$(GRADE_FLOW) place

grade-route-trial: grade-place
	$(GRADE_FLOW) route_trial

grade-gds: grade-synth
	$(GRADE_FLOW) gds

grade-route-trial-only:
	$(GRADE_FLOW) route_trial

# Constraints and taps of the placed grade, before routing
grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_DIR)/pnr/place.def --out build/signoff/minv_1ghz_early

# Floorplan and scan check of the placed grade, held to the released pins and macro places
GRADE_FLOORPLAN_FLAGS = --pin-order doc/pin_order.csv --macro-def $(PNR_DIR)/place.def \
  --design $(GRADE_DESIGN) --limits signoff/minv_1ghz.limits.toml

grade-check-floorplan: grade-place $(PNR_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_DIR)/pnr/place.def --floorplan-def $(GRADE_DIR)/pnr/scan_swap.def \
	  --chains $(GRADE_DIR)/pnr/chains.txt $(GRADE_FLOORPLAN_FLAGS)

# The check must fail on a pin-order view with one pin moved by a site, and on
# the bad layout's turned macro
grade-check-floorplan-bad: $(PNR_DIR)/place.def $(PNR_DIR)/scan_swap.def $(PNR_DIR)/chains.txt
	@mkdir -p $(GRADE_DIR)/floorplan_bad
	@sed 's/^\(Issue and completion,issue_valid,issue_valid,,in,north,[0-9]*,M5,\)\([0-9.]*\)/\1MOVED\2/' doc/pin_order.csv | \
	  awk -F, -v OFS=, '$$9 ~ /^MOVED/ { sub(/^MOVED/, "", $$9); $$9 = sprintf("%.3f", $$9 + 0.054) } { print }' \
	  > $(GRADE_DIR)/floorplan_bad/pin_order.csv
	@cmp -s doc/pin_order.csv $(GRADE_DIR)/floorplan_bad/pin_order.csv && { echo "grade-check-floorplan-bad: no pin moved"; exit 1; } || true
	@$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place.def --floorplan-def $(PNR_DIR)/scan_swap.def \
	  --chains $(PNR_DIR)/chains.txt --pin-order $(GRADE_DIR)/floorplan_bad/pin_order.csv \
	  > $(GRADE_DIR)/floorplan_bad/pins.log 2>&1; \
	  status=$$?; grep '^FAIL' $(GRADE_DIR)/floorplan_bad/pins.log; \
	  test $$status = 1 && grep -q '^FAIL pin places: 1 pins off their released place or layer, such as issue_valid' \
	    $(GRADE_DIR)/floorplan_bad/pins.log && \
	  test $$(grep -c '^FAIL' $(GRADE_DIR)/floorplan_bad/pins.log) = 1 || \
	  { echo "grade-check-floorplan-bad: the check did not fail on the moved pin alone"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --macro-def $(PNR_DIR)/place.def \
	  > $(GRADE_DIR)/floorplan_bad/macros.log 2>&1; \
	  status=$$?; grep '^FAIL macro places' $(GRADE_DIR)/floorplan_bad/macros.log; \
	  test $$status = 1 && grep -q '^FAIL macro places: 1 macros moved or turned' $(GRADE_DIR)/floorplan_bad/macros.log && \
	  echo "grade-check-floorplan-bad: the check fails on the moved pin and on the turned macro" || \
	  { echo "grade-check-floorplan-bad: the check did not fail on the turned macro"; exit 1; }

# Proof of the grade's final netlist against its RTL
grade-equivalence: $(GRADE_DIR)/rtl/patched
	$(GRADE_FLOW) equivalence EQ_NETLIST=$(GRADE_DIR)/pnr/final.v EQ_NAME=grade_final \
	  EQ_IGNORED_CELLS='$(FINAL_IGNORED_CELLS)' EQ_RTL="$(GRADE_RTL)" EQ_HINTS=$(GRADE_DIR)/synth/stages

# Pin-order view of the grade, equal to the released one but for its source line
GRADE_PIN_ORDER_DIR := $(GRADE_DIR)/handoff/pin_order

grade-pin-order: $(GRADE_DIR)/pnr/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(GRADE_DIR)/pnr/final.def --source-name "the final DEF of the 1 GHz speed grade" \
	  --command "make grade-pin-order" --out $(GRADE_PIN_ORDER_DIR)
	@for file in pin_order.rst pin_order.csv; do \
	  grep -v 'Generated by' doc/$$file > $(GRADE_PIN_ORDER_DIR)/released_$$file.body; \
	  grep -v 'Generated by' $(GRADE_PIN_ORDER_DIR)/$$file > $(GRADE_PIN_ORDER_DIR)/$$file.body; \
	  cmp -s $(GRADE_PIN_ORDER_DIR)/released_$$file.body $(GRADE_PIN_ORDER_DIR)/$$file.body && \
	    echo "grade-pin-order: $$file equals doc/$$file but for its source line" || \
	    { diff $(GRADE_PIN_ORDER_DIR)/released_$$file.body $(GRADE_PIN_ORDER_DIR)/$$file.body | head -n 5; \
	      echo "grade-pin-order: $$file differs from doc/$$file"; exit 1; }; \
	done

# The project's own checks on the grade's layout
GRADE_CHECK_VARS = CHECKS_DIR=$(GRADE_DIR)/checks RTL_FILES="$(GRADE_RTL)" SCAN_NETLIST=$(GRADE_DIR)/pnr/final.v \
  SCAN_CHAINS=$(GRADE_DIR)/pnr/chains.txt RESET_NETLISTS="$(GRADE_DIR)/synth/minv.v $(GRADE_DIR)/pnr/final.v" \
  TARGETS_DEF=$(GRADE_DIR)/pnr/final.def TARGETS_SDC=$(GRADE_SDC) TARGETS_FLAGS=--rounding PNR_DIR=$(GRADE_DIR)/pnr \
  TARGETS_SCHEDULE="$(PYTHON) model/schedule.py --stages $(GRADE_STAGES) --package $(GRADE_DIR)/rtl/minv_schedule_pkg.sv"

# The checks run under the grade's flow variables, so that the layout files
# they name are the grade's and no stage is built again with the base's netlist
grade-checks: $(GRADE_DIR)/rtl/patched $(GRADE_DIR)/pnr/final.def
	$(GRADE_FLOW) scan_shift xcheck xcheck_netlist reset_assertion check_targets $(GRADE_CHECK_VARS)
	$(MAKE) --no-print-directory grade-check-floorplan grade-pin-order

# Whole sign-off of the grade: layout to GDS, proof, sign-off command and own checks
signoff-grade:
	$(MAKE) --no-print-directory grade-gds
	$(MAKE) --no-print-directory grade-tb $(GRADE_VECTORS) $(GRADE_SATURATION_CASES)
	$(MAKE) --no-print-directory grade-equivalence
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/minv_1ghz
	$(MAKE) --no-print-directory grade-checks

# What fails at 1.0 ns in the metal revision's routed layout, before any change
ENDPOINTS_DIR := $(GRADE_DIR)/endpoints
ENDPOINTS_SPEF ?= build/signoff/minv_eco3/parasitics/SS.spef
ENDPOINTS_SOURCE ?= the metal revision's routed netlist and the SS parasitics of its sign-off run (make signoff-eco3)
ENDPOINTS_RELEASED_BOUND := 270
ENDPOINTS_GRADE_BOUND := 30

.PHONY: endpoints-1ghz

endpoints-1ghz: $(ECO3_DIR)/final.v $(ENDPOINTS_SPEF) scripts/endpoints.tcl scripts/endpoints.py
	@mkdir -p $(ENDPOINTS_DIR)
	@for run in released:constraints/func.sdc:$(ENDPOINTS_RELEASED_BOUND) grade:$(GRADE_SDC):$(ENDPOINTS_GRADE_BOUND); do \
	  name=$${run%%:*}; rest=$${run#*:}; sdc=$${rest%%:*}; bound=$${rest#*:}; \
	  echo "endpoints: $$sdc under $$bound ps, log in $(ENDPOINTS_DIR)/$$name.log"; \
	  FLOW_BUILD=$(ENDPOINTS_DIR) ENDPOINTS_CORNER=SS ENDPOINTS_BOUND_PS=$$bound ENDPOINTS_OUT=$(ENDPOINTS_DIR)/$$name.tsv \
	    ENDPOINTS_NETLIST=$(ECO3_DIR)/final.v ENDPOINTS_SPEF=$(ENDPOINTS_SPEF) ENDPOINTS_SDC=$$sdc \
	    $(PNR_RUN) scripts/endpoints.tcl > $(ENDPOINTS_DIR)/$$name.log 2>&1 || { tail -n 5 $(ENDPOINTS_DIR)/$$name.log; exit 1; }; \
	  grep '^endpoints:' $(ENDPOINTS_DIR)/$$name.log; \
	done
	$(PYTHON) scripts/endpoints.py --released $(ENDPOINTS_DIR)/released.tsv --grade $(ENDPOINTS_DIR)/grade.tsv \
	  --released-bound $(ENDPOINTS_RELEASED_BOUND) --grade-bound $(ENDPOINTS_GRADE_BOUND) \
	  --source "$(ENDPOINTS_SOURCE)" --out runs/endpoints_1ghz.rst

# Picture of the routed grade
.PHONY: grade-picture

grade-picture: doc/images/grade_1ghz.png

doc/images/grade_1ghz.png: $(GRADE_DIR)/pnr/final.def flow/routed_picture.tcl flow/settings.tcl
	@mkdir -p $(@D) $(GRADE_DIR)/pnr/reports
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(GRADE_DIR)/pnr/final.def FLOW_IMAGE=$(GRADE_DIR)/pnr/reports/routed.png \
	  FLOW_RESOLUTION=0.1 openroad -exit flow/routed_picture.tcl > $(GRADE_DIR)/pnr/routed_picture.log 2>&1 || \
	  { tail -n 20 $(GRADE_DIR)/pnr/routed_picture.log; exit 1; }
	convert $(GRADE_DIR)/pnr/reports/routed.png -resize 1000x -colors 32 $@
	@ls -l $@

# Hold buffers of the grade by endpoint class
.PHONY: grade-hold-report

grade-hold-report: $(GRADE_DIR)/rtl/patched
	$(GRADE_FLOW) hold_report

# The grade's pin-order view in its hand-off folder, once it equals the released one
.PHONY: grade-handoff-pin-order

grade-handoff-pin-order: grade-pin-order
	@mkdir -p $(HANDOFF_DIR)/grade
	cp $(GRADE_PIN_ORDER_DIR)/pin_order.rst $(GRADE_PIN_ORDER_DIR)/pin_order.csv $(HANDOFF_DIR)/grade/
