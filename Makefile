# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL     := bash
BUILD_DIR ?= build
LEVELS    := msix_bank msix_frontend msix_top

# Install locations of the flow scripts and kits on this kind of machine
export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

include flow/flow.mk

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: check test-model test-own bench early model clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function of both revisions, own tests, the bank's flow through detailed
# placement with its floorplan check, and the early sign-off of every level.
check: bench-both test-model test-own msix_bank-check-floorplan early

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	@mkdir -p $(BUILD_DIR)/signoff
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(BENCH_CHECKS) --out $(BUILD_DIR)/signoff/$$level.bench \
	    > $(BUILD_DIR)/signoff/$$level.bench.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do tail -n 25 $(BUILD_DIR)/signoff/$$level.bench.log; done; \
	exit $$status

# The function checks of both revisions side by side; they share no target
# but revision B's patched copy, which only eco-bench makes.
.PHONY: bench-both
bench-both:
	@$(MAKE) --no-print-directory bench & base=$$!; \
	$(MAKE) --no-print-directory eco-bench & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; exit $$status

test-model:
	python3 -m pytest -q tests/model

test-own:
	$(MAKE) -C tests queue_depth four_state four_state_forced_x eco_markers eco_proof BUILD_DIR=$(abspath $(BUILD_DIR))/tests

model:
	$(MAKE) -C model model seeded BUILD=$(abspath $(BUILD_DIR))/model

# ----------------------------------------------------------------------------
# Early sign-off: the bank on its placed database, the others on their netlists
# ----------------------------------------------------------------------------
early: $(BUILD_DIR)/msix_bank/5_dplace.odb $(BUILD_DIR)/msix_frontend/1_synth.v $(BUILD_DIR)/msix_top/1_synth.v
	signoff run signoff/msix_bank.toml --early $(BUILD_DIR)/msix_bank/5_dplace.odb --out $(BUILD_DIR)/signoff/msix_bank.early
	signoff run signoff/msix_frontend.toml --early $(BUILD_DIR)/msix_frontend/1_synth.v --out $(BUILD_DIR)/signoff/msix_frontend.early
	signoff run signoff/msix_top.toml --early $(BUILD_DIR)/msix_top/1_synth.v --out $(BUILD_DIR)/signoff/msix_top.early

clean:
	rm -rf $(BUILD_DIR)/*

# ----------------------------------------------------------------------------
# Flat timing across the levels
# ----------------------------------------------------------------------------
# Every level's netlist and parasitics from one stage, then one sta session
# for each mode and corner on the top linked flat.
STA              ?= sta
FLAT_STAGE       ?= 5_dplace
FLAT_MODES       := func shift
FLAT_CORNERS     := SS FF
FLAT_DIR         := $(BUILD_DIR)/flat/$(FLAT_STAGE)
FLAT_VIEWS       := $(foreach level,$(FLOW_LEVELS),$(FLAT_DIR)/$(level).spef)

ifeq ($(FLAT_STAGE),6_final)
# The final stage writes each level's netlist and extracted parasitics.
$(FLAT_DIR)/%.spef: $(BUILD_DIR)/%/6_final.odb
	@mkdir -p $(FLAT_DIR)/logs
	ln -sf $(abspath $(BUILD_DIR)/$*/6_final.v) $(FLAT_DIR)/$*.v
	ln -sf $(abspath $(BUILD_DIR)/$*/6_final.spef) $@
else
# Earlier stages are estimated from placement in each level's own session.
$(FLAT_DIR)/stamps/views.sha: FLOW_STAMP_INPUTS = $(call flow_settings,msix_top) flow/scripts/flat_parasitics.tcl

$(FLAT_DIR)/%.spef: $(BUILD_DIR)/%/$(FLAT_STAGE).odb $(FLAT_DIR)/stamps/views.sha
	@mkdir -p $(FLAT_DIR)/logs
	$(call flow_env,$*) FLAT_STAGE=$(FLAT_STAGE) $(OPENROAD) -exit -no_init flow/scripts/flat_parasitics.tcl \
	  > $(FLAT_DIR)/logs/$*.log 2>&1 || { tail -40 $(FLAT_DIR)/logs/$*.log; exit 1; }
endif

.PHONY: flat-timing
flat-timing: $(FLAT_VIEWS)
	@mkdir -p $(FLAT_DIR)/logs
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/logs/flat_$${mode}_$$corner.log; \
	    FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$$mode FLAT_CORNER=$$corner BUILD_DIR=$(BUILD_DIR) \
	      $(STA) -no_init -threads 4 -exit flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	    echo "$$mode $$corner: $$(tail -n 1 $$log)"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain of the flat netlist
# ----------------------------------------------------------------------------
SCAN_STAGE ?= 5_dplace

.PHONY: scan scan-cut
scan: $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/$(SCAN_STAGE).odb)
	BUILD_DIR=$(BUILD_DIR) tests/scan/run.sh --stage $(SCAN_STAGE)

# A copy with one chain cut must fail
scan-cut: $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/5_dplace.odb)
	! BUILD_DIR=$(BUILD_DIR) tests/scan/run.sh --cut-chain

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------
# Utilization at RTL freeze, plain channels and the SLVT share on every
# level's database. Each of them, and the skew warning of the flat timing,
# must fail on its bad copy in targets-bad, which needs the placed top and
# its flat timing inputs.
TARGETS_STAGE ?= 6_final

.PHONY: targets targets-bad
targets:
	$(OPENROAD) -python -exit flow/checks/targets.py \
	  $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/$(TARGETS_STAGE).odb)

targets-bad:
	BUILD_DIR=$(BUILD_DIR) OPENROAD=$(OPENROAD) STA=$(STA) tests/cases/targets/run.sh

# ----------------------------------------------------------------------------
# The top's share of the static IR drop
# ----------------------------------------------------------------------------
# The sign-off command's drop analysis of the top draws each partition's whole
# current from one node of its supply pin, so the top's share, from its M7
# pins to the V5 vias on the partitions' M5 straps, is solved by an own
# script. The powers are the sign-off command's figures: each partition's in
# runs/signoff.csv (the bank's run R6, the front end's run R7), and the top's
# own cells' from its run T3, with the boundary buffers and repeater trees
# (the sum of power/instances.tsv, which holds only the top's own cells).
# The bad copy triples the front end's power and must fail.
TOP_IR_BANK_MW     ?= 35.10
TOP_IR_FRONTEND_MW ?= 10.288
TOP_IR_TOP_MW      ?= 3.082
TOP_IR_ARGS         = $(BUILD_DIR)/msix_top/6_final.odb $(BUILD_DIR)/msix_bank/6_final.odb \
                      $(BUILD_DIR)/msix_frontend/6_final.odb --bank-mw $(TOP_IR_BANK_MW) --top-mw $(TOP_IR_TOP_MW)

.PHONY: top-ir top-ir-bad
top-ir:
	$(OPENROAD) -python -exit flow/checks/top_ir.py $(TOP_IR_ARGS) --frontend-mw $(TOP_IR_FRONTEND_MW)

top-ir-bad:
	! $(OPENROAD) -python -exit flow/checks/top_ir.py $(TOP_IR_ARGS) \
	  --frontend-mw $$(awk "BEGIN { print 3 * $(TOP_IR_FRONTEND_MW) }")

# ----------------------------------------------------------------------------
# Full sign-off of every level, with the project's own checks
# ----------------------------------------------------------------------------
# Hours long and outside CI. Every level of both revisions is built to GDS,
# the sign-off command runs in full on each, the partitions and revision B's
# bank side by side first, then both tops side by side, since a top's levels
# check reads its partitions' runs. The scan flush, the flat timing, the
# targets that the command does not measure, the top's IR share and the
# four-state run follow on the final netlists and databases of each
# revision while the tops' runs go. Each run's output is in
# build/signoff/<name>.full.log, and its end is shown.
.PHONY: signoff
signoff: gds views eco-layout .WAIT eco-top-layout
	@mkdir -p $(BUILD_DIR)/signoff; status=0; \
	for level in $(PARTITION_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD_DIR)/signoff/$$level.full \
	    > $(BUILD_DIR)/signoff/$$level.full.log 2>&1 & \
	done; \
	signoff run signoff/msix_bank-eco.toml -D eco=$(ECO_DIR) --out $(BUILD_DIR)/signoff/msix_bank-eco.full \
	  > $(BUILD_DIR)/signoff/msix_bank-eco.full.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	signoff run signoff/msix_top.toml --out $(BUILD_DIR)/signoff/msix_top.full \
	  > $(BUILD_DIR)/signoff/msix_top.full.log 2>&1 & \
	signoff run signoff/msix_top-eco.toml -D eco=$(ECO_DIR) --out $(BUILD_DIR)/signoff/msix_top-eco.full \
	  > $(BUILD_DIR)/signoff/msix_top-eco.full.log 2>&1 & \
	$(MAKE) scan SCAN_STAGE=6_final || status=1; \
	$(MAKE) flat-timing FLAT_STAGE=6_final || status=1; \
	$(MAKE) targets TARGETS_STAGE=6_final || status=1; \
	$(MAKE) top-ir || status=1; \
	$(MAKE) -C tests four_state BUILD_DIR=$(abspath $(BUILD_DIR))/tests || status=1; \
	$(MAKE) eco-checks || status=1; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for name in $(LEVELS) $(foreach level,$(ECO_LEVELS),$(level)-eco); do \
	  echo "== $$name"; grep -v '^ *$$' $(BUILD_DIR)/signoff/$$name.full.log | tail -n 60; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# Revision B is the committed RTL with every patch of eco/ applied to a copy,
# which stops on a patch that does not apply exactly. The copy also holds the
# design files that revision B's sign-off configurations name, and the
# synthesis scripts, which take the file lists beside them because the copy
# has no designs/ folder. It is made again only when one of its inputs
# changes, so that a run on it is not pulled from under another.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVELS  := msix_bank msix_top

.PHONY: eco-rtl eco-synth eco-bench

$(ECO_DIR)/stamps/rtl.sha: FLOW_STAMP_INPUTS = $(ECO_PATCHES) eco/design.py \
                           $(foreach level,$(ECO_LEVELS),designs/$(level).json) \
                           $(sort $(wildcard rtl/*/*.sv rtl/*/*.v flow/synth/*))

$(ECO_DIR)/patched: $(ECO_DIR)/stamps/rtl.sha
	rm -rf $@ $(ECO_DIR)/rtl $(ECO_DIR)/flow $(ECO_DIR)/design
	mkdir -p $(ECO_DIR)/flow $(ECO_DIR)/design
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp -r flow/synth $(ECO_DIR)/flow/synth
	for level in $(ECO_LEVELS); do \
	  python3 eco/design.py designs/$$level.json $(ECO_DIR) > $(ECO_DIR)/design/$$level.json || exit 1; \
	done
	touch $@

eco-rtl: $(ECO_DIR)/patched

# The bank of revision B, synthesized as the base bank is. The patched copy
# is made again only when its inputs' content changes, so the netlist and
# everything built on it follow that content, not the checkout's dates.
eco-synth: $(BUILD_DIR)/msix_bank-eco/1_synth.v

$(BUILD_DIR)/msix_bank-eco/1_synth.v: $(ECO_DIR)/patched
	@mkdir -p $(BUILD_DIR)/msix_bank-eco/logs
	LEVEL=msix_bank OUT=$(BUILD_DIR)/msix_bank-eco $(YOSYS) -c $(ECO_DIR)/flow/synth/synth.tcl \
	  > $(BUILD_DIR)/msix_bank-eco/logs/1_synth.log 2>&1 \
	  || { tail -40 $(BUILD_DIR)/msix_bank-eco/logs/1_synth.log; exit 1; }

# A level of revision B, linked into $(ECO_REVB): its timing model, the
# flow's final timing and the resolved constraints of each mode and corner
eco_views = for mode in func shift; do \
	  for corner in $(FLOW_CORNERS); do \
	    FLOW_CORNER=$$corner FLOW_VIEW_MODE=$$mode FLOW_VIEW_STAGE=6_final FLOW_VIEW_DIR=views LEVEL=$(1) \
	      BUILD_DIR=$(ECO_REVB) FLOW_VIEWS=views PYTHONDONTWRITEBYTECODE=1 $(OPENROAD) -exit -no_init \
	      flow/scripts/views.tcl > $(2)/logs/6_views_$${mode}_$$corner.log 2>&1 \
	      || { tail -40 $(2)/logs/6_views_$${mode}_$$corner.log; exit 1; }; \
	    for script in report handoff_sdc; do \
	      FLOW_MODE=$$mode FLOW_CORNER=$$corner LEVEL=$(1) BUILD_DIR=$(ECO_REVB) FLOW_VIEWS=views \
	        PYTHONDONTWRITEBYTECODE=1 $(OPENROAD) -exit -no_init flow/scripts/$$script.tcl \
	        > $(2)/logs/6_$${script}_$${mode}_$$corner.log 2>&1 \
	        || { tail -40 $(2)/logs/6_$${script}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done

# Revision B's bank in layout: the functional patch on the base routed bank
# (flow/scripts/eco_patch.tcl), its route and the final stage, in
# $(BUILD_DIR)/msix_bank-eco, which revision B's sign-off configuration
# names. Only the changed nets and those across the new cells are routed,
# with every other net held. The final stage runs in a folder whose
# msix_bank is a link to the revision's.
ECO_BANK := $(BUILD_DIR)/msix_bank-eco
ECO_REVB := $(BUILD_DIR)/revb

# The revision's layout is made again when the revised netlist, the base
# bank's routed database or a committed input of its steps changes; its last
# product, the slow timing view, stands for the whole.
$(ECO_BANK)/stamps/layout.sha: FLOW_STAMP_INPUTS = $(call flow_settings,msix_bank) \
  $(call flow_constraints,msix_bank) flow/scripts/eco_patch.tcl flow/scripts/eco_lib.tcl \
  flow/scripts/eco_patch.py flow/scripts/eco_proof.py flow/scripts/eco_neighbours.py \
  flow/scripts/eco_route_held.py flow/scripts/extract.tcl flow/scripts/final.tcl \
  flow/scripts/report.tcl flow/scripts/image.py flow/scripts/gds.py flow/scripts/views.tcl \
  flow/scripts/handoff_sdc.tcl

.PHONY: eco-layout
eco-layout: $(ECO_BANK)/views/msix_bank_SS.lib

$(ECO_BANK)/views/msix_bank_SS.lib: $(ECO_BANK)/1_synth.v $(BUILD_DIR)/msix_bank/6_4_eco.odb \
                                    $(ECO_BANK)/stamps/layout.sha
	@mkdir -p $(ECO_BANK)/logs $(ECO_REVB)
	$(call flow_env,msix_bank) $(OPENROAD) -exit -no_init flow/scripts/eco_patch.tcl \
	  > $(ECO_BANK)/logs/6_4_eco_patch.log 2>&1 || { tail -40 $(ECO_BANK)/logs/6_4_eco_patch.log; exit 1; }
	ln -sfn $(abspath $(ECO_BANK)) $(ECO_REVB)/msix_bank
	LEVEL=msix_bank BUILD_DIR=$(ECO_REVB) FLOW_VIEWS=views PYTHONDONTWRITEBYTECODE=1 $(OPENROAD) -exit -no_init \
	  flow/scripts/final.tcl > $(ECO_BANK)/logs/6_4_final.log 2>&1 || { tail -40 $(ECO_BANK)/logs/6_4_final.log; exit 1; }
	$(KLAYOUT) -zz -rd design=msix_bank -rd def_file=$(ECO_BANK)/6_final.def \
	  -rd tech_file=$$(sed -n 1p $(ECO_BANK)/6_final.streams) \
	  -rd lef_files="$$(sed -n 2p $(ECO_BANK)/6_final.streams)" \
	  -rd gds_files="$$(sed -n 3p $(ECO_BANK)/6_final.streams)" \
	  -rd out_file=$(ECO_BANK)/6_final.gds -r flow/scripts/gds.py \
	  > $(ECO_BANK)/logs/6_gds.log 2>&1 || { tail -40 $(ECO_BANK)/logs/6_gds.log; exit 1; }
	$(call eco_views,msix_bank,$(ECO_BANK))
	cp $(ECO_BANK)/6_final.v $(ECO_BANK)/6_final.spef $(ECO_BANK)/views/

# Revision B's top: the base top's layout, unchanged, streamed again with
# revision B's bank GDS in place of the base bank's, and its timing views
# written against revision B's bank views.
ECO_TOP := $(BUILD_DIR)/msix_top-eco

$(ECO_TOP)/stamps/layout.sha: FLOW_STAMP_INPUTS = $(call flow_settings,msix_top) \
  $(call flow_constraints,msix_top) flow/scripts/gds.py flow/scripts/views.tcl flow/scripts/report.tcl \
  flow/scripts/handoff_sdc.tcl

.PHONY: eco-top-layout
eco-top-layout: $(ECO_TOP)/views/msix_top_SS.lib

$(ECO_TOP)/views/msix_top_SS.lib: $(BUILD_DIR)/msix_top/6_final.gds $(BUILD_DIR)/msix_top/views/msix_top_SS.lib \
                                  $(ECO_BANK)/views/msix_bank_SS.lib $(ECO_TOP)/stamps/layout.sha
	test -f $(ECO_BANK)/6_final.gds -a -f $(ECO_BANK)/views/msix_bank_SS.lib
	@mkdir -p $(ECO_TOP)/logs
	cp $(BUILD_DIR)/msix_top/1_synth.v $(BUILD_DIR)/msix_top/6_final.odb $(BUILD_DIR)/msix_top/6_final.def \
	  $(BUILD_DIR)/msix_top/6_final.v $(BUILD_DIR)/msix_top/6_final.spef $(ECO_TOP)/
	cp $(BUILD_DIR)/msix_top/logs/4_2_scan.log $(ECO_TOP)/logs/
	sed -e '2,3s|/msix_bank/|/msix_bank-eco/|g' $(BUILD_DIR)/msix_top/6_final.streams > $(ECO_TOP)/6_final.streams
	grep -q msix_bank-eco/6_final.gds $(ECO_TOP)/6_final.streams
	$(KLAYOUT) -zz -rd design=msix_top -rd def_file=$(ECO_TOP)/6_final.def \
	  -rd tech_file=$$(sed -n 1p $(ECO_TOP)/6_final.streams) \
	  -rd lef_files="$$(sed -n 2p $(ECO_TOP)/6_final.streams)" \
	  -rd gds_files="$$(sed -n 3p $(ECO_TOP)/6_final.streams)" \
	  -rd out_file=$(ECO_TOP)/6_final.gds -r flow/scripts/gds.py \
	  > $(ECO_TOP)/logs/6_gds.log 2>&1 || { tail -40 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	@mkdir -p $(ECO_REVB)
	ln -sfn $(abspath $(ECO_BANK)) $(ECO_REVB)/msix_bank
	ln -sfn $(abspath $(ECO_TOP)) $(ECO_REVB)/msix_top
	ln -sfn $(abspath $(BUILD_DIR)/msix_frontend) $(ECO_REVB)/msix_frontend
	$(call eco_views,msix_top,$(ECO_TOP))
	cp $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_TOP)/views/

# The function checks of revision B's bank and top
eco-bench: eco-rtl
	@mkdir -p $(BUILD_DIR)/signoff
	@for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level-eco.toml -D eco=$(ECO_DIR) --only $(BENCH_CHECKS) \
	    --out $(BUILD_DIR)/signoff/$$level-eco.bench > $(BUILD_DIR)/signoff/$$level-eco.bench.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(ECO_LEVELS); do tail -n 25 $(BUILD_DIR)/signoff/$$level-eco.bench.log; done; \
	exit $$status

# The project's own checks on revision B's final databases: the levels of
# revision B are linked into $(ECO_REVB), the scan flush, flat timing,
# targets, the top's IR share and the four-state run then read them there.
# The bank's power is the sign-off command's figure for revision B (run E4).
TOP_IR_ECO_BANK_MW ?= 35.10
ECO_FLAT           := $(ECO_REVB)/flat/6_final

.PHONY: eco-checks
eco-checks: eco-rtl
	test -f $(ECO_BANK)/6_final.odb -a -f $(ECO_TOP)/6_final.odb
	@mkdir -p $(ECO_REVB)
	ln -sfn $(abspath $(ECO_BANK)) $(ECO_REVB)/msix_bank
	ln -sfn $(abspath $(BUILD_DIR)/msix_frontend) $(ECO_REVB)/msix_frontend
	ln -sfn $(abspath $(ECO_TOP)) $(ECO_REVB)/msix_top
	@mkdir -p $(ECO_FLAT)/logs
	@for level in $(FLOW_LEVELS); do \
	  ln -sf $(abspath $(ECO_REVB))/$$level/6_final.v $(ECO_FLAT)/$$level.v; \
	  ln -sf $(abspath $(ECO_REVB))/$$level/6_final.spef $(ECO_FLAT)/$$level.spef; \
	done
	@status=0; \
	BUILD_DIR=$(ECO_REVB) tests/scan/run.sh --stage 6_final || status=1; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(ECO_FLAT)/logs/flat_$${mode}_$$corner.log; \
	    FLAT_STAGE=6_final FLAT_MODE=$$mode FLAT_CORNER=$$corner BUILD_DIR=$(ECO_REVB) \
	      $(STA) -no_init -threads 4 -exit flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	    echo "$$mode $$corner: $$(tail -n 1 $$log)"; \
	  done; \
	done; \
	$(OPENROAD) -python -exit flow/checks/targets.py \
	  $(foreach level,$(FLOW_LEVELS),$(ECO_REVB)/$(level)/6_final.odb) || status=1; \
	$(OPENROAD) -python -exit flow/checks/top_ir.py $(ECO_TOP)/6_final.odb $(ECO_BANK)/6_final.odb \
	  $(BUILD_DIR)/msix_frontend/6_final.odb --bank-mw $(TOP_IR_ECO_BANK_MW) --top-mw $(TOP_IR_TOP_MW) \
	  --frontend-mw $(TOP_IR_FRONTEND_MW) || status=1; \
	FOUR_STATE_DESIGN=$(ECO_DIR)/design/msix_top.json BUILD_DIR=$(abspath $(ECO_REVB))/tests \
	  tests/four_state/run.sh || status=1; \
	exit $$status

# The frozen compare of revision B holds every supply wire and via of the
# base bank by layer and box, and must fail on a copy with one strap moved.
.PHONY: eco-grid-bad
eco-grid-bad:
	tests/cases/eco_grid/run.sh $(BUILD_DIR)/msix_bank/6_4_eco.odb $(BUILD_DIR)/checks/eco_grid_bad

# ----------------------------------------------------------------------------
# Hand-off views of both revisions
# ----------------------------------------------------------------------------
# Every level of the base revision and of revision B is copied into
# $(BUILD_DIR)/handoff/<revision>/<level>, with a checksum list for each
# revision. Each layout target is a file with a content stamp, so that the
# hand-off after a sign-off run copies what that run built.
HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff
handoff: gds views eco-layout .WAIT eco-top-layout
	STA=$(STA) flow/scripts/handoff.sh $(BUILD_DIR) $(HANDOFF_DIR)

# The hand-off constraints check must fail on copies with a budget moved, a
# register that does not exist and a file missing.
.PHONY: handoff-sdc-bad
handoff-sdc-bad:
	BUILD_DIR=$(BUILD_DIR) STA=$(STA) tests/cases/handoff_sdc/run.sh
