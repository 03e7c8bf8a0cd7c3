# ============================================================================
# Makefile : Bantry-VSU build, flow stages and checks
# ============================================================================
DESIGN       := bantry_vsu
BUILD        := build/$(DESIGN)
THREADS      ?= 8
ROUTE_THREADS ?= 12
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys

export DESIGN BUILD THREADS PLATFORM_DIR

RTL      := rtl/vsu_pkg.sv $(filter-out rtl/vsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC      := $(sort $(wildcard constraints/*.sdc))
# The flow reads the functional constraints only; the shift mode is timed by
# sign-off.
FLOW_SDC := constraints/func.sdc constraints/ports.tcl
COMMON   := flow/common.tcl

.PHONY: all synth floorplan pdn place cts groute route repair keepout mend eco finish views model refmodel test bench early check-floorplan picture picture-routed checks check-views block-figures paths top-route clock-latency bad-inputs signoff clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout reuses a cached build folder.
define stamp
$(BUILD)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha1sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

SYNTH_IN     := $(RTL) flow/synth.tcl flow/unit_cells.tcl
FLOORPLAN_IN := $(COMMON) flow/floorplan.tcl flow/rules.tcl $(FLOW_SDC)
PDN_IN       := $(COMMON) flow/pdn.tcl flow/rules.tcl
PLACE_IN     := $(COMMON) flow/place.tcl flow/rules.tcl flow/scan_stitch.tcl flow/check_sdc.tcl $(FLOW_SDC)
CTS_IN       := $(COMMON) flow/cts.tcl flow/rules.tcl $(FLOW_SDC)
GROUTE_IN    := $(COMMON) flow/global_route.tcl flow/rules.tcl $(FLOW_SDC)
ROUTE_IN     := $(COMMON) flow/route_trunks.tcl flow/route_batch.tcl flow/route_recheck.tcl flow/route.tcl flow/trunk_route.tcl flow/rules.tcl scripts/wire_shapes.tcl $(FLOW_SDC)
REPAIR_IN    := $(COMMON) flow/route_split.tcl flow/route_repair.tcl flow/route_repair_access.sh flow/wire_type.tcl flow/trunk_route.tcl flow/rules.tcl $(FLOW_SDC)
KEEPOUT_IN   := $(COMMON) flow/route_keepout.tcl flow/clock_slew_scan.tcl flow/route_keepout_access.sh flow/trunk_route.tcl flow/wire_type.tcl flow/rules.tcl scripts/wire_shapes.tcl $(FLOW_SDC)
MEND_IN      := $(COMMON) flow/route_mend.tcl flow/route_keepout.tcl flow/route_repair.tcl flow/trunk_route.tcl flow/wire_type.tcl flow/rules.tcl scripts/wire_shapes.tcl scripts/wire_patches.tcl $(FLOW_SDC)
ECO_IN       := $(COMMON) flow/eco.tcl flow/eco_apply.tcl $(FLOW_SDC)
FINISH_IN    := $(COMMON) flow/finish.tcl flow/stream_gds.py
VIEWS_IN     := $(COMMON) flow/views.tcl flow/release.tcl flow/views_sdc.tcl flow/views_model.tcl flow/rules.tcl scripts/rules_report.tcl scripts/wire_shapes.tcl scripts/wire_patches.tcl flow/wire_type.tcl $(SDC) constraints/ports.tcl

$(eval $(call stamp,synth,$(SYNTH_IN)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_IN)))
$(eval $(call stamp,pdn,$(PDN_IN)))
$(eval $(call stamp,place,$(PLACE_IN)))
$(eval $(call stamp,cts,$(CTS_IN)))
$(eval $(call stamp,groute,$(GROUTE_IN)))
$(eval $(call stamp,route,$(ROUTE_IN)))
$(eval $(call stamp,repair,$(REPAIR_IN)))
$(eval $(call stamp,keepout,$(KEEPOUT_IN)))
$(eval $(call stamp,mend,$(MEND_IN)))
$(eval $(call stamp,eco,$(ECO_IN)))
$(eval $(call stamp,finish,$(FINISH_IN)))
$(eval $(call stamp,views,$(VIEWS_IN)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
groute:    $(BUILD)/6_global_route.odb
route:     $(BUILD)/6_route.odb
repair:    $(BUILD)/6_repair.odb
keepout:   $(BUILD)/6_keepout.odb
mend:      $(BUILD)/6_mend.odb
eco:       $(BUILD)/6_eco.odb
finish:    $(BUILD)/6_final.gds

$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	TMPDIR=/tmp $(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/pdn.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/place.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/4_place.log flow/place.tcl

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/cts.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/5_cts.log flow/cts.tcl

$(BUILD)/6_global_route.odb: $(BUILD)/5_cts.odb $(BUILD)/groute.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_global_route.log flow/global_route.tcl

# Clock trunks first, then two rounds of batches of trunks routed again,
# each in a session of its own, then the signal nets. The detailed routes
# run at ROUTE_THREADS, pinned like THREADS so that a run can be repeated.
$(BUILD)/6_route.odb: $(BUILD)/6_global_route.odb $(BUILD)/route.hash
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_route_trunks.log flow/route_trunks.tcl
	for batch in $$(cat $(BUILD)/6_route_batches_1.txt); do \
	  ROUND=1 BATCH=$$batch THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_route_batch_1_$$batch.log flow/route_batch.tcl || exit 1; \
	done
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_route_recheck.log flow/route_recheck.tcl
	for batch in $$(cat $(BUILD)/6_route_batches_2.txt); do \
	  ROUND=2 BATCH=$$batch THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_route_batch_2_$$batch.log flow/route_batch.tcl || exit 1; \
	done
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_route.log flow/route.tcl

# The slew split, then up to three rounds for signal nets left in
# violation, each a session
$(BUILD)/6_repair.odb: $(BUILD)/6_route.odb $(BUILD)/repair.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_split.log flow/route_split.tcl
	for round in 1 2 3; do \
	  ROUND=$$round THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_repair_$$round.log flow/route_repair.tcl || \
	    bash flow/route_repair_access.sh $$round || exit 1; \
	done
	touch $@

# Parasitics of the repaired database for the slew split and the clock
# slew scan at TT, then signal nets next to the trunks' via stacks and the
# clock leaf nets over the scan's limit routed again outside a keep-out,
# rounds for violations left or a round that stopped on a pin without
# access point (four sessions in all), and a check round with the trunks
# FIXED (a second try if it stops on a pin without access point)
$(BUILD)/6_keepout.odb: $(BUILD)/6_repair.odb $(BUILD)/keepout.hash
	rm -f $@ $(BUILD)/6_keepout_split.spef $(BUILD)/reports/6_route_keepout_access.txt $(BUILD)/reports/6_route_keepout_drc.rpt $(BUILD)/reports/6_keepout_clock_nets.txt
	EXTRACT=1 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_keepout_extract.log flow/route_keepout.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_keepout_clock_scan.log flow/clock_slew_scan.tcl
	for round in 1 2 3 4; do \
	  ROUND=$$round THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_keepout_$$round.log flow/route_keepout.tcl || \
	    bash flow/route_keepout_access.sh $$round || exit 1; \
	done
	test -f $@
	for attempt in 1 2; do \
	  ROUND=check CHECK=1 THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_keepout_check.log flow/route_keepout.tcl && break; \
	  bash flow/route_keepout_access.sh check || exit 1; \
	  test $$attempt -lt 2 || exit 1; \
	done
	touch $@

# Trunk nets that come within spacing plus margin of another trunk below
# M5, corner to corner or end to end, or that leave their pins' access
# window with a patch, routed again with every other net held (the other
# trunks grown); then the signal nets next to their new shapes, and a
# check round with the trunks FIXED
$(BUILD)/6_mend.odb: $(BUILD)/6_keepout.odb $(BUILD)/mend.hash
	rm -f $@ $(BUILD)/6_mend_trunks.txt
	for round in trunks signals check; do \
	  ROUND=$$round THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/6_mend_$$round.log flow/route_mend.tcl || exit 1; \
	done
	test -f $@
	touch $@

$(BUILD)/6_eco.odb: $(BUILD)/6_mend.odb $(BUILD)/eco.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_eco.log flow/eco.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_eco_apply.log flow/eco_apply.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_eco.odb $(BUILD)/finish.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/6_final.log flow/finish.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The script empties the views folder first and writes the fast model last,
# so that file stands for the whole set.
VIEWS := $(BUILD)/views/$(DESIGN)_func_ff.lib

views: $(VIEWS)

$(VIEWS): $(BUILD)/6_final.gds $(BUILD)/views.hash
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/views.log flow/views.tcl

# Every view read back in a fresh session
check-views: $(BUILD)/6_final.odb
	BUILD=$(BUILD) scripts/check_views.tcl $(BUILD)/6_final.odb

# Worst paths of both modes at SS and FF on the sign-off's parasitics, or
# the views' SPEF when those are older than the database
# (reports/paths_*.txt)
paths: $(BUILD)/6_final.odb
	BUILD=$(BUILD) scripts/path_report.tcl $(BUILD)/6_final.odb

# One copy of the committed abstract routed to from a small top die
# (top_route/top_route.txt); TOP_LEF names another abstract
TOP_LEF ?= views/bantry_vsu.lef
top-route:
	BUILD=$(BUILD) scripts/top_route.tcl $(TOP_LEF)

# Outline, pin, supply and reserved-track figures of the routed block
# (reports/block_figures.txt), for the integration notes
block-figures: $(BUILD)/6_final.odb
	BUILD=$(BUILD) scripts/block_figures.tcl $(BUILD)/6_final.odb

# Clock insertion latency at the registers for the integration notes, at
# SS, TT and FF on the views' SPEF (reports/clock_latency_*.txt)
clock-latency: $(VIEWS)
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/clock_latency.tcl $(BUILD)/6_final.odb $(BUILD)/views/$(DESIGN).spef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SIGNOFF_CFG := signoff/$(DESIGN).toml

# Protocol and pipeline models, outside CI
model:
	bash formal/run_models.sh

# Reference model on its own directed cases
refmodel:
	verilator --binary --timing -j 4 -Wno-fatal --top-module vsu_ref_model_test --Mdir build/refmodel -o vsu_ref_model_test tb/vsu_ref_model.sv tb/vsu_ref_model_test.sv
	build/refmodel/vsu_ref_model_test

# Bench, lock, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/4_place.odb --out build/signoff/early

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan.txt 2>&1; \
	status=$$?; cat $(BUILD)/reports/check_floorplan.txt; exit $$status

# Layout picture of the placed block
picture: $(BUILD)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/layout_picture.py $(BUILD)/4_place.odb runs/layout.png

# Full sign-off of the finished block in both modes, and beside it the
# views and the project's own checks on the same database; the sign-off
# figures go to runs/signoff.csv and the command's output to
# build/signoff/full.log
signoff: $(BUILD)/6_final.gds
	@mkdir -p build/signoff; status=0; \
	signoff run $(SIGNOFF_CFG) --record --out build/signoff/full > build/signoff/full.log 2>&1 & pid=$$!; \
	$(MAKE) views || status=1; \
	BUILD=$(BUILD) bash scripts/run_checks.sh $(BUILD)/6_final.odb || status=1; \
	wait $$pid || status=1; \
	tail -n 40 build/signoff/full.log; \
	exit $$status

# The project's own checks, and their bad inputs, on the finished block
checks: $(BUILD)/6_final.odb views
	BUILD=$(BUILD) bash scripts/run_checks.sh $(BUILD)/6_final.odb

bad-inputs: $(BUILD)/6_final.odb views
	BUILD=$(BUILD) bash tests/cases/run_bad_inputs.sh $(BUILD)/6_final.odb

# Layout picture of the routed block
picture-routed: $(BUILD)/6_final.gds
	klayout -zz -rd gds=$(BUILD)/6_final.gds -rd picture=runs/layout_routed.png -r scripts/routed_picture.py

# The test command: everything CI runs
test: refmodel bench place early check-floorplan

clean:
	rm -rf $(BUILD)
