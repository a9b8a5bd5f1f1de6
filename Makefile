# ============================================================================
# Makefile: Batzen-FST implementation flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build
LEVELS    := bank frontend top
STAGES    := synth floorplan place cts route final

# Threads per OpenROAD run, fixed per level, since a run repeats exactly
# only at the same thread count. The bank and the frontend run side by side
# on the 15 threads of the build machine.
NUM_CORES_bank     ?= 8
NUM_CORES_frontend ?= 7
NUM_CORES_top      ?= 8

# Yosys and ABC put their scratch files here
export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS itself, so the list is repeated here with
# DFFHQx4 added. Yosys then maps to DFFHQN, which has a scan twin (SDFH).
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# One job at a time inside the flow: under make -j, do-finish and do-gds
# ran side by side and the GDS was streamed from the previous run's DEF.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES_$(1)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# ------------------------------------------------------------ stage inputs ---
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_bank     = $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv))
RTL_frontend = $(RTL_COMMON) $(sort $(wildcard rtl/frontend/*.sv))
RTL_top      = $(RTL_COMMON) $(sort $(wildcard rtl/*/*.sv))

# The check, view and ECO scripts run on finished stages and are no stage input.
FLOW_COMMON := $(filter-out %/check_placed.tcl %/views.tcl %/eco.tcl %/eco_*.tcl,$(sort $(wildcard flow/common/*.tcl)))

inputs_synth     = flow/$(1)/config.mk constraints/$(1)/func.sdc $(RTL_$(1)) $(wildcard flow/$(1)/blackboxes.tcl)
inputs_floorplan = flow/$(1)/config.mk flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
                   flow/$(1)/pdn.tcl constraints/$(1)/func.sdc $(FLOW_COMMON)
inputs_place     = flow/$(1)/config.mk flow/$(1)/setup.tcl constraints/$(1)/func.sdc $(FLOW_COMMON) \
                   $(wildcard flow/$(1)/place_*.tcl flow/$(1)/post_global_place.tcl)
inputs_cts       = flow/$(1)/config.mk flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/pre_cts.tcl) \
                   constraints/$(1)/func.sdc $(FLOW_COMMON)
inputs_route     = flow/$(1)/config.mk flow/$(1)/setup.tcl $(wildcard flow/$(1)/global_route.tcl) $(FLOW_COMMON)
inputs_final     = flow/$(1)/config.mk flow/$(1)/setup.tcl $(FLOW_COMMON) $(gds_inputs_$(1))

# ORFS steps and the database each stage leaves under build/LEVEL/
steps_synth     = do-yosys-canonicalize do-yosys do-1_synth
steps_floorplan = do-floorplan
steps_place     = do-place
steps_cts       = do-cts
steps_route     = do-route
steps_final     = do-finish do-gds

save_synth     = cp $(call results,$(1))/1_2_yosys.v $(BUILD)/$(1)/synth.v
save_floorplan = cp $(call results,$(1))/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
save_place     = cp $(call results,$(1))/3_place.odb $(BUILD)/$(1)/placed.odb
save_cts       = cp $(call results,$(1))/4_cts.odb $(BUILD)/$(1)/cts.odb
save_route     = cp $(call results,$(1))/5_route.odb $(BUILD)/$(1)/routed.odb
save_final     = cp $(call results,$(1))/6_final.odb $(BUILD)/$(1)/final.odb && \
                 cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds

previous_floorplan = synth
previous_place     = floorplan
previous_cts       = place
previous_route     = cts
previous_final     = route

# A level's own order, where it differs (the ECO stage, flow/eco.mk)
previous = $(or $(previous_$(1)_$(2)),$(previous_$(2)))

# The top reads the partitions' abstract LEFs and Liberty views from its
# synthesis on, since the flow loads every corner's libraries into its first
# database (views.mk, by content).
extra_hash_top_synth = $(BUILD)/bank/stamps/lef.hash $(BUILD)/frontend/stamps/lef.hash \
                       $(BUILD)/bank/stamps/lib.hash $(BUILD)/frontend/stamps/lib.hash

# The top's GDS is merged with the partitions' own layouts
gds_inputs_top       = $(BUILD)/bank/final.gds $(BUILD)/frontend/final.gds
orfs_args_top_final  = ADDITIONAL_GDS='$(gds_inputs_top)'

# ----------------------------------------------------------- stage stamps ---
# A stage is redone when the content of its inputs changes, not their
# dates, because a fresh checkout gives every file a new date. Each stage
# keeps a hash of its inputs and of the stage before it, and the hash file is
# rewritten only when that hash changes.
define stage_rules
$(BUILD)/$(1)/stamps/$(2).hash: $(if $(call previous,$(1),$(2)),$(BUILD)/$(1)/stamps/$(call previous,$(1),$(2)).hash) \
    $(extra_hash_$(1)_$(2)) FORCE
	@mkdir -p $$(@D)
	@{ cat $$(filter %.hash,$$^) /dev/null; sha256sum $$(call inputs_$(2),$(1)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).hash \
    $(if $(call previous,$(1),$(2)),$(BUILD)/$(1)/stamps/$(call previous,$(1),$(2)).done) $(extra_done_$(1)_$(2))
	$$(call ORFS,$(1)) $(orfs_args_$(1)_$(2)) $(steps_$(2)) 2>&1 | tee $(BUILD)/$(1)/$(2).log
	$$(call save_$(2),$(1))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
endef

include flow/eco.mk

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(ECO_LEVELS),$(eval $(call stage_rules,$(level),eco)))

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------- levels ---
.PHONY: all $(LEVELS)
all: $(LEVELS)
bank:     bank-final
frontend: frontend-final
top:      top-final

# Layout picture of the placed database
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
image_lefs_bank     = $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef
image_lefs_frontend =
image_lefs_top      = $(BUILD)/bank/batzen_bank.lef $(BUILD)/frontend/batzen_frontend.lef

define image_rules
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/stamps/place.done flow/common/image.py
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.def \
	  | openroad -no_splash -exit > $(BUILD)/$(1)/image.log
	klayout -zz -r flow/common/image.py -rd def_file=$(BUILD)/$(1)/placed.def -rd png=$$@ -rd width=1200 \
	  -rd lefs="$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(image_lefs_$(1))" >> $(BUILD)/$(1)/image.log 2>&1

.PHONY: $(1)-image
$(1)-image: $(BUILD)/$(1)/placed.png
endef

$(foreach level,$(LEVELS),$(eval $(call image_rules,$(level))))

# Layout picture of the final GDS, routing layers M2 to M7
define routed_image_rules
$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/stamps/final.done flow/common/image.py
	klayout -zz -r flow/common/image.py -rd gds_file=$(BUILD)/$(1)/final.gds -rd png=$$@ -rd width=1200 \
	  -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd layers="20 30 40 50 60 70" \
	  > $(BUILD)/$(1)/routed_image.log 2>&1

.PHONY: $(1)-routed-image
$(1)-routed-image: $(BUILD)/$(1)/routed.png
endef

$(foreach level,$(LEVELS),$(eval $(call routed_image_rules,$(level))))

# Feed points of the top's supply on its M7 straps, for sign-off's drop
# analysis. The generated file is committed; regenerate it when the top's
# grid changes.
.PHONY: power-sources
power-sources: top-floorplan
	SOURCES_ODB=$(BUILD)/top/floorplan.odb SOURCES_TOML=signoff/top.power.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl

# ------------------------------------------------------------------- CI ---
# The bank through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-bank-place
ci-bank-place: bank-place
	$(call ORFS,bank) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_SDC=$(CURDIR)/constraints/bank/func.sdc

# Function checks of every level: the top bench also tests the partitions
# where they stand, and the mutants are drawn over every module.
SIGNOFF_CORES ?= 4
SIGNOFF_RECORD ?=

.PHONY: ci ci-function ci-early
ci-function:
	signoff run signoff/top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top
	signoff run signoff/bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-bank
	signoff run signoff/frontend.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-frontend

# Constraints of every level before routing: the placed bank, the other
# levels' synthesized netlists. The top's synthesis reads the partitions'
# abstracts, here taken from their placed databases.
ci-early: bank-place frontend-place
	$(MAKE) VIEW_STAGE=placed top-synth
	signoff run signoff/bank.toml --early $(BUILD)/bank/placed.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-bank
	signoff run signoff/frontend.toml --early $(BUILD)/frontend/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-frontend
	signoff run signoff/top.toml --early $(BUILD)/top/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-top

ci: ci-function ci-coverage commit-credit ci-bank-place check-floorplan-bank bank-trace-check ci-early

# ------------------------------------------------------------- sign-off ---
# Every level to GDS, the partitions' views, then the command at every level,
# the project's own checks and the hand-off views of every level, then the
# eviction revision of the bank and its top with their own checks. Every
# step runs, and the target fails at the end if one of them failed.
#
# The steps run as three branches side by side, so that the run fits the
# build machine's 15 threads and ends sooner:
#   bank:      bank to GDS (8 threads), its sign-off, the revision bank and
#              its sign-off
#   frontend:  frontend to GDS (7 threads), its sign-off
#   top:       once both partitions are final, their views and the top to
#              GDS (8 threads), its sign-off, the revision top and its
#              sign-off, then the checks, flat timing and hand-off
# A sign-off run writes its rows into runs/signoff.csv (--record), so the
# runs take a lock and go one at a time. A step that fails is written into
# build/signoff/failed.txt and the branches go on; a step that the failed
# one feeds then fails too.
SIGNOFF_FAILED = $(BUILD)/signoff/failed.txt
SIGNOFF_LOCK   = flock $(BUILD)/signoff/.lock
signoff_level  = mkdir -p $(BUILD)/signoff && $(SIGNOFF_LOCK) signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --record \
                   --out $(BUILD)/signoff/$(1) || echo signoff-$(1) >> $(SIGNOFF_FAILED)
signoff_step   = $(1) || { echo $(2) >> $(SIGNOFF_FAILED); exit 1; }

.PHONY: signoff signoff-steps so-bank so-frontend so-bank-eco so-top-final so-top so-top-eco \
        so-checks so-revision-checks
signoff:
	@mkdir -p $(BUILD)/signoff && : > $(SIGNOFF_FAILED)
	@$(MAKE) -k -j 3 signoff-steps || echo steps >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then \
	  echo "make signoff: failed: $$(sort -u $(SIGNOFF_FAILED) | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every step ran; the verdicts are in $(BUILD)/signoff"

signoff-steps: so-bank so-frontend so-bank-eco so-top so-top-eco so-checks so-revision-checks

so-bank:
	@$(call signoff_step,$(MAKE) bank-final,bank)
	$(call signoff_level,bank)

so-frontend:
	@$(call signoff_step,$(MAKE) frontend-final,frontend)
	$(call signoff_level,frontend)

so-bank-eco: so-bank
	@$(call signoff_step,$(MAKE) bank-eco-revision,bank-eco-revision)
	mkdir -p $(BUILD)/signoff && $(SIGNOFF_LOCK) $(MAKE) SIGNOFF_RECORD=--record signoff-bank-eco || echo signoff-bank_eco >> $(SIGNOFF_FAILED)

# The views and the top's synthesis read the partitions' final databases,
# which must exist when make reads the rules: hence a make of its own.
so-top-final: so-bank so-frontend
	@$(call signoff_step,$(MAKE) views,views)
	@$(call signoff_step,$(MAKE) top-final,top)

so-top: so-top-final
	$(call signoff_level,top)

so-top-eco: so-top-final so-bank-eco
	@$(call signoff_step,$(MAKE) bank-eco-views top-eco-db top-eco-gds top-eco-design,top-eco)
	mkdir -p $(BUILD)/signoff && $(SIGNOFF_LOCK) $(MAKE) SIGNOFF_RECORD=--record signoff-top-eco || echo signoff-top_eco >> $(SIGNOFF_FAILED)

so-checks: so-top-final so-top-eco
	$(MAKE) -k checks check-flat-timing check-flat-timing-bad handoff || echo checks >> $(SIGNOFF_FAILED)

so-revision-checks: so-checks
	$(MAKE) -k check-scan-shift-bank-eco check-flat-timing-eco || echo revision-checks >> $(SIGNOFF_FAILED)

# ---------------------------------------------------------------- clean ---
.PHONY: clean $(LEVELS:%=clean-%)
clean: $(LEVELS:%=clean-%)
$(LEVELS:%=clean-%): clean-%:
	rm -rf $(BUILD)/$*/results $(BUILD)/$*/logs $(BUILD)/$*/reports \
	  $(BUILD)/$*/objects $(BUILD)/$*/stamps

# ------------------------------------------------------------ fragments ---
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include tests/bank/trace.mk
-include flow/views.mk
-include eco/eco.mk
-include tests/frontend/frontend.mk
-include flow/bank_eco/eco.mk
-include flow/top_eco/eco.mk
