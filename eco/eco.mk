# ============================================================================
# eco.mk: patched sources of the ECO revision and decision measurement
# ============================================================================

BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_DIRS    := rtl model models tests tb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-measure

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------
# The checkout is never patched in place, so the base revision still
# rebuilds from it.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(shell find $(ECO_DIRS) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_DIRS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/.patched

# ----------------------------------------------------------------------------
# Decision alone, base and changed
# ----------------------------------------------------------------------------
# Both sides go through the bank's own synthesis settings, with only the top
# module and the source list changed.
MEASURE_DIR := $(abspath $(ECO_BUILD)/measure)

decision_files = $(addprefix $(abspath $(1))/rtl/, \
  common/batzen_pkg.sv bank/batzen_bank_pkg.sv bank/batzen_bank_parity.sv \
  bank/batzen_bank_aging.sv bank/batzen_bank_decision.sv)

decision_synth = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
  WORK_HOME=$(MEASURE_DIR)/$(1) \
  NUM_CORES=2 \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  DESIGN_NAME=batzen_bank_decision \
  VERILOG_FILES='$(call decision_files,$(2))' \
  do-yosys-canonicalize do-yosys > $(MEASURE_DIR)/$(1).log 2>&1

decision_netlist = $(MEASURE_DIR)/$(1)/results/asap7/bank/base/1_2_yosys.v

$(MEASURE_DIR)/base.v: flow/bank/config.mk $(call decision_files,.)
	rm -rf $(MEASURE_DIR)/base
	mkdir -p $(MEASURE_DIR)
	$(call decision_synth,base,.)
	cp $(call decision_netlist,base) $@

# The changed module is renamed, so both netlists can be linked in turn in
# one timing session.
$(MEASURE_DIR)/eco.v: flow/bank/config.mk $(ECO_SRC)/.patched
	rm -rf $(MEASURE_DIR)/eco
	mkdir -p $(MEASURE_DIR)
	$(call decision_synth,eco,$(ECO_SRC))
	sed 's/\<batzen_bank_decision\>/batzen_bank_decision_eco/' $(call decision_netlist,eco) > $@

MEASURE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

# The margins table is written beside the report, and scripts/ holds a copy.
eco-measure: $(MEASURE_DIR)/base.v $(MEASURE_DIR)/eco.v
	MEASURE_LIBS='$(MEASURE_LIBS)' BASE_NETLIST=$(MEASURE_DIR)/base.v ECO_NETLIST=$(MEASURE_DIR)/eco.v \
	  MARGIN_TABLE=$(MEASURE_DIR)/decision_margins.txt \
	  sta -no_init -no_splash -threads 2 -exit eco/measure_decision.tcl | tee $(MEASURE_DIR)/report.txt
