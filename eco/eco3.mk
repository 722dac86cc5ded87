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

