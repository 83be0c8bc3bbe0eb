# Screech-DCOH: flow, checks and sign-off

LEVELS := coherence_slice host_channel dcoh
PARTITIONS := coherence_slice host_channel
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

# Threads of a flow run, fixed per level since results depend on them: the slice and the host
# channel unit run side by side on 14 threads, and the top on 6 beside the unit's router.
NUM_CORES_coherence_slice ?= 6
NUM_CORES_host_channel ?= 8
NUM_CORES_dcoh ?= 6
cores = $(or $(NUM_CORES),$(NUM_CORES_$(1)))

# Rounds of the timing ECO stage on the detailed route, two, one or none, and the script of a round.
# The top's one round swaps Vt alone (scripts/route_swap_eco.tcl), which changes no place or wire:
# the stage's incremental global routes are FastRoute's, which take a changed net of the top over the
# slice column round it (runs/ninth_pass.rst).
ECO_ROUNDS_coherence_slice ?= 2
ECO_ROUNDS_host_channel ?= 2
ECO_ROUNDS_dcoh ?= 1
eco_rounds = $(ECO_ROUNDS_$(1))
ECO_SCRIPT_dcoh := scripts/route_swap_eco.tcl scripts/vt_swap.tcl
# The slice's first round swaps Vt alone and its second repairs hold, slew and ports without setup
# repair. Its seventeenth-pass route read -100.9 ps extracted; a round that also buffered for setup
# (783 cells new or moved) left 4,888 violations after its 16 reroute passes and read -397.7 ps,
# while Vt swaps alone took the same route to -82.2 ps and TNS -20.35 to -1.59 ns
# (runs/seventeenth_pass.rst).
ECO_SCRIPT_coherence_slice_1 := scripts/route_swap_eco.tcl scripts/vt_swap.tcl
ECO_ARGS_coherence_slice_1 := ECO_SETUP_MARGIN=25
ECO_ARGS_coherence_slice_2 := ECO_SETUP=0
eco_script = $(or $(firstword $(ECO_SCRIPT_$(1)_$(2)) $(ECO_SCRIPT_$(1))),scripts/route_eco.tcl)
eco_inputs = $(ECO_SCRIPT_$(1)) $(ECO_SCRIPT_$(1)_1) $(ECO_SCRIPT_$(1)_2)
eco_words = $(ECO_ARGS_$(1)_1) $(ECO_ARGS_$(1)_2)

# Passes of the detailed router, from flow/lib/backend.mk unless a level names fewer. The slice's
# fifteenth-pass route came down to 6 violations by pass 21 (2 h 25 min) and to 5 by pass 32, and
# then held 5 for another 11 passes and an hour and a half, all at the high line-buffer half's pin
# corner; its route ends after 24 passes and leaves what is left to the ECO rounds' reroutes.
# An ECO round's reroute of the slice, with 1,345 cells new or moved, came clean in seven passes
# (scripts/route_eco.tcl); the slice's ECO reroutes end after 16.
ROUTE_PASSES_coherence_slice ?= 24
ECO_ROUTE_PASSES_coherence_slice ?= 16
route_passes = $(if $(ROUTE_PASSES_$(1)),DETAILED_ROUTE_END_ITERATION=$(ROUTE_PASSES_$(1)))
eco_route_passes = $(if $(ECO_ROUTE_PASSES_$(1)),DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_PASSES_$(1)))

# The platform's list plus DFFHQx4, which has no scan twin. It must go on make's command line,
# since the platform's config.mk overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL of a level: designs/LEVEL.json, unless RTL_LEVEL names other files
rtl_files = $(or $(RTL_$(1)),$(shell python3 scripts/design_files.py $(1)))

results = build/$(1)/results/asap7/$(1)/base
reports = build/$(1)/reports/asap7/$(1)/base
logs = build/$(1)/logs/asap7/$(1)/base

# Synthesis reads only the clock period from the SDC, and the rest of it is read again from the
# floorplan on, so an edit of a budget or an exception redoes no synthesis.
period = $(shell sed -n 's/.*-period \([0-9.]*\).*/\1/p' constraints/$(1).func.sdc | head -1)

# The top takes the partitions as black boxes in synthesis, and as blocks by the views of their
# own placed runs from the floorplan on. VIEWS_LEVEL names other views of a partition, such as the
# interim ones from its floorplan (make interim-views-LEVEL), until it is placed.
views = $(abspath $(or $(VIEWS_$(1)),build/$(1)/views/$(1).lef build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_fast.lib))
views_made = $(or $(VIEWS_$(1)),build/$(1)/abstract.done)
BLOCK_VIEWS = $(foreach block,$(PARTITIONS),$(call views,$(block)))
# The top's GDS takes in the partitions' own GDS.
BLOCK_GDS = $(foreach block,$(PARTITIONS),$(abspath $(call results,$(block))/6_final.gds))
level_args = $(if $(filter dcoh,$(1)),SYNTH_BLACKBOXES="$(PARTITIONS)" $(if $(2),BLOCK_VIEWS="$(BLOCK_VIEWS)" ADDITIONAL_GDS="$(BLOCK_GDS)"))

# The flow's stages of one call run in order, even under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(call cores,$(1)) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(call rtl_files,$(1))" \
  $(call level_args,$(1),$(2))

# Files of the floorplan and placement steps; those of the tree and routing are keyed from the tree on.
BACKEND_LIB := flow/lib/post_cts.tcl flow/lib/tree_hook.tcl flow/lib/gate_clones.tcl flow/lib/scan_reorder.tcl flow/lib/incremental_route.tcl flow/lib/tree_balance.tcl flow/lib/delay_links.tcl
ROUTE_LIB := flow/lib/tree_hook.tcl flow/lib/incremental_route.tcl
FLOW_LIB := $(filter-out $(BACKEND_LIB),$(wildcard flow/lib/*.tcl)) flow/common.mk

.PHONY: all model bench place ci early check-floorplan check-cases pictures FORCE
all: place

model:
	$(MAKE) -C model

bench:

# Round $(5) of the timing ECO (scripts/route_eco.tcl unless the level names another script for it)
# of level $(1) on database $(2).odb, with its extraction in a session of its own; $(3) names the
# logs and $(4) the database written. The round's result is extracted too, and stands only when its
# timing is better (scripts/eco_keep.sh).
eco_round = $(call orfs,$(1),views) run RUN_SCRIPT=$(CURDIR)/scripts/route_eco_extract.tcl RUN_LOG_NAME_STEM=$(3)_extract ECO_DB=$(2).odb ECO_SPEF=$(2).spef && \
	grep -q '^route_eco_extract: written' $(call logs,$(1))/$(3)_extract.log && \
	$(call orfs,$(1),views) $(call eco_route_passes,$(1)) run RUN_SCRIPT=$(CURDIR)/$(call eco_script,$(1),$(5)) RUN_LOG_NAME_STEM=$(3) ECO_DB=$(2).odb ECO_SPEF=$(2).spef ECO_OUT=$(4) $(ECO_ARGS_$(1)_$(5)) && \
	grep -q '^route_eco: written $(4)' $(call logs,$(1))/$(3).log && \
	$(call orfs,$(1),views) run RUN_SCRIPT=$(CURDIR)/scripts/route_eco_extract.tcl RUN_LOG_NAME_STEM=$(3)_result ECO_DB=$(4) ECO_SPEF=$(basename $(4))_result.spef && \
	scripts/eco_keep.sh $(call logs,$(1))/$(3)_extract.log $(call logs,$(1))/$(3)_result.log \
	  $(call results,$(1))/$(4) $(call results,$(1))/$(2).odb

# Stages of a level. Each .key holds a hash of the stage's inputs and changes only with them, and
# each .done holds the key that it was made from.
define level_rules
build/$(1)/synth.key: FORCE
	@mkdir -p build/$(1)
	@scripts/stamp $$@ $$(call rtl_files,$(1)) flow/common.mk flow/$(1)/config.mk -- "$(DONT_USE)" "$$(call period,$(1))"

build/$(1)/synth.done: build/$(1)/synth.key
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	$(if $(filter dcoh,$(1)),scripts/drop_block_parameters.py $(call results,$(1))/1_2_yosys.v $(PARTITIONS))
	scripts/stamp build/$(1)/netlist.key $(call results,$(1))/1_2_yosys.v
	cp $$< $$@

# The layout is keyed by the netlist that synthesis wrote, so an RTL edit that leaves the netlist as
# it was (a simulation check, a comment) redoes synthesis and nothing after it.
build/$(1)/netlist.key: build/$(1)/synth.done
	@test -f $$@

build/$(1)/floorplan.key: build/$(1)/netlist.key $(if $(filter dcoh,$(1)),$(foreach block,$(PARTITIONS),$(call views_made,$(block)))) FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^) constraints/$(1).func.sdc $(FLOW_LIB) flow/$(1)/outline.mk $(filter-out flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/post_global_route.tcl flow/$(1)/reroute.tcl flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*.tcl))

build/$(1)/floorplan.done: build/$(1)/floorplan.key
	$$(call orfs,$(1),views) clean_floorplan
	cp constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),views) do-1_synth
	$$(call orfs,$(1),views) do-floorplan
	cp $$< $$@

build/$(1)/global_place.done: build/$(1)/floorplan.done
	$$(call orfs,$(1),views) clean_place
	$$(call orfs,$(1),views) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $$< $$@

build/$(1)/place.done: build/$(1)/global_place.done
	$$(call orfs,$(1),views) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $$< $$@

build/$(1)/cts.key: build/$(1)/place.done FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^) flow/lib/backend.mk $(filter-out $(ROUTE_LIB),$(BACKEND_LIB)) flow/$(1)/clock.tcl

build/$(1)/cts.done: build/$(1)/cts.key
	$$(call orfs,$(1),views) clean_cts
	$$(call orfs,$(1),views) do-cts
	cp $$< $$@

build/$(1)/global_route.key: build/$(1)/cts.done FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^) $(ROUTE_LIB) $(wildcard flow/$(1)/route.tcl flow/$(1)/post_global_route.tcl flow/$(1)/reroute.tcl)

# The top's step repairs in its hook and is then routed again by CUGR in a session of its own
# (flow/dcoh/reroute.tcl).
build/$(1)/global_route.done: build/$(1)/global_route.key
	$$(call orfs,$(1),views) clean_route
	$$(call orfs,$(1),views) do-5_1_grt
	$(if $(filter dcoh,$(1)),$$(call orfs,$(1),views) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/reroute.tcl RUN_LOG_NAME_STEM=5_1_grt_reroute)
	cp $$< $$@

build/$(1)/route.done: build/$(1)/global_route.done
	$$(call orfs,$(1),views) $$(call route_passes,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$(1))/5_route.sdc $(call results,$(1))/5_3_fillcell.sdc
	cp $$< $$@

# Timing ECO on the routed database, which then stands as 5_route.odb. Extraction runs in sessions
# of its own, since RCX rewrites the wires that the ECO then routes again. The ECO runs twice: its
# repairs judge the nets that they change by placement estimates, and the second round repairs on
# the first round's extracted result what those estimates missed.
build/$(1)/eco.key: build/$(1)/route.done FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^) scripts/route_eco.tcl scripts/route_eco_extract.tcl scripts/eco_keep.sh $(call eco_inputs,$(1)) $(if $(filter-out 2,$(call eco_rounds,$(1)))$(call eco_words,$(1)),-- "rounds $(call eco_rounds,$(1))" $(call eco_words,$(1)))

# Each round is a stage of its own, since a reroute of the unit takes hours. With no rounds the
# detailed route stands as it is.
build/$(1)/eco_1.done: build/$(1)/eco.key
	$(if $(filter 1 2,$(call eco_rounds,$(1))),$(call eco_round,$(1),5_3_fillcell,5_4_eco,5_4_eco_1.odb,1))
	cp $$< $$@

# A second round on a dropped first round would start from the same database and repeat it.
build/$(1)/eco.done: build/$(1)/eco_1.done
	$(if $(filter 2,$(call eco_rounds,$(1))),if cmp -s $(call results,$(1))/5_4_eco_1.odb $(call results,$(1))/5_3_fillcell.odb; then \
	  echo "first ECO round dropped: no second round"; \
	  cp $(call results,$(1))/5_4_eco_1.odb $(call results,$(1))/5_route.odb && cp $(call results,$(1))/5_4_eco_1.sdc $(call results,$(1))/5_route.sdc; \
	else $(call eco_round,$(1),5_4_eco_1,5_4_eco_2,5_route.odb,2); fi)
	$(if $(filter 1,$(call eco_rounds,$(1))),cp $(call results,$(1))/5_4_eco_1.odb $(call results,$(1))/5_route.odb && \
	  cp $(call results,$(1))/5_4_eco_1.sdc $(call results,$(1))/5_route.sdc)
	cp $$< $$@

build/$(1)/final.done: build/$(1)/eco.done
	$$(call orfs,$(1),views) do-finish
	$$(call orfs,$(1),views) do-gds
	cp $$< $$@

# A partition's timing views, one corner a session, since with several corners loaded the fast view
# takes the slow corner's clock-to-output.
build/$(1)/abstract.done: build/$(1)/final.done scripts/block_views.tcl
	for corner in slow fast typical; do \
	  LEVEL=$(1) CORNER=$$$$corner OUT=build/$(1)/views openroad -exit -no_splash scripts/block_views.tcl || exit 1; \
	done
	cp $$< $$@

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
.PHONY: check-floorplan-$(1) timing-$(1) picture-$(1) congestion-$(1)
synth-$(1): build/$(1)/synth.done
floorplan-$(1): build/$(1)/floorplan.done
global-place-$(1): build/$(1)/global_place.done
place-$(1): build/$(1)/place.done
cts-$(1): build/$(1)/cts.done
global-route-$(1): build/$(1)/global_route.done
route-$(1): build/$(1)/route.done
eco-$(1): build/$(1)/eco.done
final-$(1): build/$(1)/final.done
views-$(1): build/$(1)/abstract.done

check-floorplan-$(1):
	LEVEL=$(1) openroad -exit -no_splash scripts/check_floorplan.tcl

timing-$(1):
	LEVEL=$(1) openroad -exit -no_splash scripts/report_placed.tcl

picture-$(1):
	set -o pipefail; QT_QPA_PLATFORM=offscreen $$(call orfs,$(1),views) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture | grep '^picture:'

congestion-$(1):
	set -o pipefail; LEVEL=$(1) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(call cores,$(1)) scripts/congestion.tcl 2>&1 | tee build/$(1)/congestion.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Interim views of a partition from its floorplan, with supply pins once its grid is built. The
# Liberty then has no wire delays, so timing through it is an estimate.
interim-views-%:
	LEVEL=$* OUT=build/dcoh/interim openroad -exit -no_splash scripts/block_views.tcl

place: $(foreach level,$(LEVELS),place-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))

# Constraints and taps of every level: on its placed database where there is one, else on its netlist.
early_input = $(firstword $(wildcard $(call results,$(1))/3_place.odb $(call results,$(1))/3_3_place_gp.odb) $(call results,$(1))/1_2_yosys.v)
early-%:
	signoff run signoff/$*.toml --early $(call early_input,$*) -j 2 --out build/signoff/early.$*

early: $(foreach level,$(LEVELS),early-$(level))

# Own checks, each shown to fail on a spoilt input of tests/cases
CASES := $(wildcard tests/cases/floorplan_*.tcl)
check-cases: build/coherence_slice/global_place.done
	@for case in $(CASES); do \
	  if LEVEL=coherence_slice DAMAGE=$$case openroad -exit -no_splash scripts/check_floorplan.tcl > build/case.log 2>&1; then \
	    echo "FAIL $$case: check_floorplan passed"; exit 1; \
	  elif ! grep -q MISS build/case.log; then echo "FAIL $$case: check_floorplan stopped with no miss"; exit 1; \
	  else echo "caught $$case: $$(grep -m1 MISS build/case.log)"; fi; \
	done
	@LEVEL=coherence_slice SDC=tests/cases/unmatched_port.sdc openroad -exit -no_splash scripts/read_constraints.tcl > build/case.log 2>&1; \
	if scripts/check_flow_logs.sh build/case.log; then echo "FAIL unmatched_port.sdc: check_flow_logs passed"; exit 1; \
	else echo "caught tests/cases/unmatched_port.sdc"; fi

# The outline's aspect ratio is a target of the top alone, so its case runs on the placed top.
check-cases-dcoh: build/dcoh/global_place.done
	@if LEVEL=dcoh DAMAGE=tests/cases/outline_square.tcl openroad -exit -no_splash scripts/check_floorplan.tcl > build/case_dcoh.log 2>&1; then \
	  echo "FAIL outline_square.tcl: check_floorplan passed"; exit 1; \
	elif ! grep -q "MISS check_floorplan.dcoh.aspect" build/case_dcoh.log; then echo "FAIL outline_square.tcl: no aspect miss"; exit 1; \
	else echo "caught tests/cases/outline_square.tcl: $$(grep -m1 'MISS.*aspect' build/case_dcoh.log)"; fi

# CI: the top's function checks, the slice through global placement with its log and floorplan
# checks, early constraint checks of every level, and the own checks' cases. The four lines run side
# by side, each level's early run as soon as its own input is made. CI's global placement is neither
# timing nor routability driven, which takes it from about 11 to a few minutes; the checks behind it
# judge constraints, supplies, macros, pins, chains and utilization, which those modes don't change.
.PHONY: ci ci-bench ci-coherence_slice ci-host_channel ci-dcoh
ci:
	$(MAKE) -j 4 ci-bench ci-coherence_slice ci-host_channel ci-dcoh
	$(MAKE) check-signoff-case

ci-bench:
	signoff run signoff/dcoh.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci.dcoh

ci-coherence_slice:
	$(MAKE) global-place-coherence_slice NUM_CORES=2 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	scripts/check_flow_logs.sh $(call logs,coherence_slice)/*.log
	$(MAKE) check-floorplan-coherence_slice
	$(MAKE) early-coherence_slice
	$(MAKE) check-cases
	$(MAKE) check-power-sources-case

ci-host_channel ci-dcoh: ci-%:
	$(MAKE) synth-$*
	$(MAKE) early-$*

# Own simulation checks: a scan shift through every chain of a level's final database (else its
# placed one, or ODB=...), and the four-state reset check of the RTL. check-own-cases passes only
# when each script fails on its spoilt inputs, for the reason that the case sets up.
scan_database = $(or $(ODB),$(firstword $(wildcard $(call results,$(1))/6_final.odb) $(call results,$(1))/3_place.odb))
SCAN_CASE_LEVEL ?= host_channel

.PHONY: reset-xcheck check-own-cases $(foreach level,$(LEVELS),scan-shift-$(level))
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	scripts/scan_shift.sh $* $(call scan_database,$*)

reset-xcheck:
	scripts/reset_xcheck.sh

# Flat timing across the hierarchy: both partitions' final netlists under the top's, each copy with
# its own parasitics, at SS and FF in both modes, one corner a session. Each line of
# build/flat/summary.txt comes from one run; the target fails when any run misses or stops. flat-timing-case leaves slice 0's parasitics out and
# passes only when the check then fails on its unannotated drivers.
FLAT_RUNS := slow.func slow.shift fast.func fast.shift
.PHONY: flat-timing flat-timing-case $(foreach run,$(FLAT_RUNS),flat-timing-$(run)) $(foreach level,$(LEVELS),b0-gap-$(level))
flat-timing: $(foreach run,$(FLAT_RUNS),flat-timing-$(run))
	@cat $(foreach run,$(FLAT_RUNS),build/flat/$(run).summary) | tee build/flat/summary.txt
	@! grep -qE '^FAIL|^exit [1-9]' build/flat/summary.txt

$(foreach run,$(FLAT_RUNS),flat-timing-$(run)): flat-timing-%:
	@mkdir -p build/flat
	CORNER=$(basename $*) MODE=$(subst .,,$(suffix $*)) sta -no_splash -exit scripts/flat_timing.tcl \
	  > build/flat/$*.log 2>&1; status=$$?; \
	grep -m1 '^flat timing' build/flat/$*.log > build/flat/$*.summary || echo "FAIL flat timing $*: no summary line" > build/flat/$*.summary; \
	grep '^FAIL' build/flat/$*.log >> build/flat/$*.summary; echo "exit $$status" >> build/flat/$*.summary; true

flat-timing-case:
	@mkdir -p build/flat
	@if CORNER=slow MODE=func SKIP_SPEF=u_slice0 sta -no_splash -exit scripts/flat_timing.tcl > build/flat/case.log 2>&1; then \
	  echo "FAIL flat timing case: passed without slice 0's parasitics"; exit 1; \
	elif ! grep -q "FAIL flat timing: .* drivers have no parasitics" build/flat/case.log; then \
	  echo "FAIL flat timing case: failed for another reason"; tail -5 build/flat/case.log; exit 1; \
	else echo "caught: $$(grep -m1 'drivers have no parasitics' build/flat/case.log)"; fi

# The B0 gap of a level's final database (scripts/b0_gap.tcl).
$(foreach level,$(LEVELS),b0-gap-$(level)): b0-gap-%:
	set -o pipefail; LEVEL=$* openroad -exit -no_splash scripts/b0_gap.tcl 2>&1 | tee build/$*/b0_gap.log

# Hold buffers of a level's final database (or ODB=...) by endpoint class (scripts/hold_classes.tcl).
.PHONY: $(foreach level,$(LEVELS),hold-classes-$(level))
$(foreach level,$(LEVELS),hold-classes-$(level)): hold-classes-%:
	set -o pipefail; LEVEL=$* $(if $(ODB),ODB=$(ODB)) openroad -exit -no_splash scripts/hold_classes.tcl 2>&1 | grep -E '^(hold classes|FAIL)'

check-own-cases:
	@mkdir -p build/sim
	@for case in tests/cases/scan_shift_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  if DAMAGE=$$case WORK=build/sim/$$name scripts/scan_shift.sh $(SCAN_CASE_LEVEL) $(call scan_database,$(SCAN_CASE_LEVEL)) > build/sim/$$name.log 2>&1; then \
	    echo "FAIL $$case: scan_shift passed"; exit 1; \
	  elif ! grep -q '^[0-9].* FAIL' build/sim/$$name.log; then \
	    echo "FAIL $$case: scan_shift stopped before judging a chain"; tail -3 build/sim/$$name.log; exit 1; \
	  else echo "caught $$case: chain $$(grep -m1 '^[0-9].* FAIL' build/sim/$$name.log | tr -s ' ')"; fi; \
	done
	@if scripts/reset_xcheck.sh tests/cases/reset_xcheck_open_ready.sv > build/sim/reset_xcheck_open_ready.log 2>&1; then \
	  echo "FAIL tests/cases/reset_xcheck_open_ready.sv: reset_xcheck passed"; exit 1; \
	elif ! grep -q '^x at acc_snprsp_ready' build/sim/reset_xcheck_open_ready.log; then \
	  echo "FAIL tests/cases/reset_xcheck_open_ready.sv: no x seen at acc_snprsp_ready"; tail -3 build/sim/reset_xcheck_open_ready.log; exit 1; \
	else echo "caught tests/cases/reset_xcheck_open_ready.sv: $$(grep -m1 '^x at' build/sim/reset_xcheck_open_ready.log)"; fi
	@if scripts/reset_xcheck.sh tests/cases/reset_xcheck_scan_out.sv > build/sim/reset_xcheck_scan_out.log 2>&1; then \
	  echo "FAIL tests/cases/reset_xcheck_scan_out.sv: reset_xcheck passed"; exit 1; \
	elif ! grep -q '^scan_out not 0' build/sim/reset_xcheck_scan_out.log; then \
	  echo "FAIL tests/cases/reset_xcheck_scan_out.sv: scan_out not judged"; tail -3 build/sim/reset_xcheck_scan_out.log; exit 1; \
	else echo "caught tests/cases/reset_xcheck_scan_out.sv: $$(grep -m1 '^scan_out not 0' build/sim/reset_xcheck_scan_out.log)"; fi

# The top's power sources for signoff, from the grid of its floorplan: signoff/dcoh_power.toml is
# generated and committed. Its case runs the script on the slice, whose grid ends on M6.
.PHONY: power-sources check-power-sources-case
power-sources: build/dcoh/floorplan.done
	DATABASE=$(call results,dcoh)/2_floorplan.odb OUT=signoff/dcoh_power.toml openroad -exit -no_splash scripts/bump_sources.tcl

check-power-sources-case: build/coherence_slice/floorplan.done
	@if DATABASE=$(call results,coherence_slice)/2_floorplan.odb OUT=build/case_power.toml openroad -exit -no_splash scripts/bump_sources.tcl > build/case_power.log 2>&1; then \
	  echo "FAIL bump_sources on the slice: passed"; exit 1; \
	elif ! grep -q 'FAIL bump sources: VDD has no M9 strap' build/case_power.log; then echo "FAIL bump_sources on the slice: stopped for another reason"; tail -3 build/case_power.log; exit 1; \
	else echo "caught bump_sources on the slice: $$(grep -m1 'FAIL bump' build/case_power.log)"; fi
include eco/b0.mk

# Sign-off of the design: every level built to GDS with its ECO rounds and judged by the sign-off
# command, the own checks, then the same for B0. Each part runs whatever the others gave, in this
# order, since the top's levels check reads the partitions' reports. The target fails unless
# build/signoff/summary.txt holds a pass for every part.
SIGNOFF_JOBS ?= 8
SIGNOFF_PARTS := $(foreach level,$(LEVELS),verdict-$(level)) \
  $(foreach level,$(LEVELS),scan-shift-$(level) check-floorplan-$(level)) reset-xcheck flat-timing \
  $(foreach level,$(LEVELS),verdict-b0-$(level)) flat-timing-b0

$(foreach level,$(LEVELS),$(eval goals_scan-shift-$(level) := build/$(level)/final.done scan-shift-$(level)))
$(foreach level,$(LEVELS),$(eval goals_check-floorplan-$(level) := build/$(level)/place.done check-floorplan-$(level)))
part_goals = $(or $(goals_$(1)),$(1))

.PHONY: signoff check-signoff-case $(foreach level,$(LEVELS),verdict-$(level) verdict-b0-$(level))
signoff:
	rm -rf build/signoff/parts
	$(foreach part,$(SIGNOFF_PARTS),scripts/signoff_part.sh $(part) $(call part_goals,$(part));)
	scripts/signoff_summary.sh $(SIGNOFF_PARTS)

$(foreach level,$(LEVELS),verdict-$(level)): verdict-%: build/%/final.done
	@mkdir -p build/signoff
	set -o pipefail; signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/$*.log
	tail -1 build/signoff/$*.log | grep -qx 'SIGNOFF PASS'

$(foreach level,$(LEVELS),verdict-b0-$(level)): verdict-b0-%: eco-b0-%
	@mkdir -p build/signoff
	set -o pipefail; signoff run signoff/$*_b0.toml -j $(SIGNOFF_JOBS) --out build/signoff/b0-$* 2>&1 | tee build/signoff/b0-$*.log
	tail -1 build/signoff/b0-$*.log | grep -qx 'SIGNOFF PASS'

# The summary's case: a part whose make fails and one that wrote no line must each fail the run.
check-signoff-case:
	@rm -rf build/signoff_case && mkdir -p build/signoff_case
	@echo "PASS case-pass" > build/signoff_case/case-pass.txt
	@PARTS=build/signoff_case scripts/signoff_part.sh case-fail no-such-goal
	@if PARTS=build/signoff_case SUMMARY=build/signoff_case/summary.txt scripts/signoff_summary.sh case-pass case-fail case-missing \
	    > build/signoff_case/log 2>&1; then echo "FAIL signoff summary case: passed"; exit 1; \
	elif ! grep -q '^FAIL case-fail: make exit 2' build/signoff_case/summary.txt || ! grep -q '^FAIL case-missing: did not run' build/signoff_case/summary.txt; then \
	  echo "FAIL signoff summary case: a failed or missing part was not listed"; cat build/signoff_case/log; exit 1; \
	elif ! PARTS=build/signoff_case SUMMARY=build/signoff_case/summary_pass.txt scripts/signoff_summary.sh case-pass > /dev/null; then \
	  echo "FAIL signoff summary case: a passing part failed"; exit 1; \
	else echo "caught: $$(tail -1 build/signoff_case/log)"; fi
