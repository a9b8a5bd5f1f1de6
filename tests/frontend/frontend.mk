# ============================================================================
# frontend.mk: migration table runs of the frontend testbench
# ============================================================================

FRONTEND_TB_BUILD   ?= build/frontend_tb
FRONTEND_TB_THREADS ?= 2
FRONTEND_TB_PYTHON  ?= python3
FRONTEND_TB_DIR     := tests/frontend

FRONTEND_TB_RTL := rtl/common/batzen_pkg.sv \
                   rtl/frontend/batzen_fe_pkg.sv \
                   rtl/common/batzen_clock_gate.sv \
                   $(filter-out %_pkg.sv,$(sort $(wildcard rtl/frontend/*.sv)))
FRONTEND_TB_BENCH  := $(FRONTEND_TB_DIR)/batzen_bank_responder.sv \
                      $(FRONTEND_TB_DIR)/batzen_frontend_tb.sv

# One binary for each pending buffer depth, at the ends of the accepted
# range (Batzen-FST Specification, section 1); 8 is the depth of the top
FRONTEND_TB_DEPTHS := 8 24
frontend_tb_binary  = $(FRONTEND_TB_BUILD)/depth$(1)/obj/batzen_frontend_tb
FRONTEND_TB_BINARY := $(call frontend_tb_binary,8)

# Behavioural clock gate for local builds only: sign-off supplies kit cells
define FRONTEND_TB_ICG_MODEL
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef
export FRONTEND_TB_ICG_MODEL

.PHONY: steer-report stale-long commit-credit

# ----------------------------------------------------------------------------
# Scripts from the reference model
# ----------------------------------------------------------------------------
$(FRONTEND_TB_BUILD)/cases/%.txt: $(FRONTEND_TB_DIR)/frontend_cases.py model/batzen_model.py
	$(FRONTEND_TB_PYTHON) $(FRONTEND_TB_DIR)/frontend_cases.py $(FRONTEND_TB_BUILD)/cases $*

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
$(FRONTEND_TB_BUILD)/icg_model.v:
	mkdir -p $(FRONTEND_TB_BUILD)
	printf '%s\n' "$$FRONTEND_TB_ICG_MODEL" > $@

define frontend_tb_build_rules
$(call frontend_tb_binary,$(1)): $(FRONTEND_TB_BUILD)/icg_model.v $(FRONTEND_TB_RTL) $(FRONTEND_TB_BENCH)
	mkdir -p $(FRONTEND_TB_BUILD)/depth$(1)
	TMPDIR=/tmp verilator --binary --timing -O3 -j $(FRONTEND_TB_THREADS) -Wno-fatal \
	  -Wno-lint -Wno-style --top-module batzen_frontend_tb -GPENDING_DEPTH=$(1) \
	  --Mdir $(FRONTEND_TB_BUILD)/depth$(1)/obj \
	  -o batzen_frontend_tb $(FRONTEND_TB_BUILD)/icg_model.v $(FRONTEND_TB_RTL) \
	  $(FRONTEND_TB_BENCH) > $(FRONTEND_TB_BUILD)/depth$(1)/build.log 2>&1 || \
	  { tail -40 $(FRONTEND_TB_BUILD)/depth$(1)/build.log; exit 1; }
endef

$(foreach depth,$(FRONTEND_TB_DEPTHS),$(eval $(call frontend_tb_build_rules,$(depth))))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run of script $(1) for at most $(2) cycles on the binary of depth $(3).
# The stale run takes 2^23 lookups and stays outside CI; commit-credit runs
# in CI at both depths.
define FRONTEND_TB_RUN
	@start=$$(date +%s); \
	$(call frontend_tb_binary,$(3)) +script=$(FRONTEND_TB_BUILD)/cases/$(1).txt \
	  +max_cycles=$(2) > $(FRONTEND_TB_BUILD)/depth$(3)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|FIGURE|FRONTEND)' $(FRONTEND_TB_BUILD)/depth$(3)/$(1).log | tail -n 25; \
	echo "$(1) at depth $(3): $$(( $$(date +%s) - start )) s"; \
	grep -q '^FRONTEND PASS' $(FRONTEND_TB_BUILD)/depth$(3)/$(1).log && [ $$status -eq 0 ]
endef

steer-report: $(FRONTEND_TB_BINARY) $(FRONTEND_TB_BUILD)/cases/steer_report.txt
	$(call FRONTEND_TB_RUN,steer_report,1000000,8)

stale-long: $(FRONTEND_TB_BINARY) $(FRONTEND_TB_BUILD)/cases/stale_long.txt
	$(call FRONTEND_TB_RUN,stale_long,9000000,8)

# A drained flow's commit waits for its bank's credit, at depths 8 and 24
commit-credit: $(foreach depth,$(FRONTEND_TB_DEPTHS),$(call frontend_tb_binary,$(depth))) \
               $(FRONTEND_TB_BUILD)/cases/commit_credit.txt
	$(call FRONTEND_TB_RUN,commit_credit,100000,8)
	$(call FRONTEND_TB_RUN,commit_credit,100000,24)
