export FLOW_HOME ?= /opt/orfs/flow
PARTITIONS = cce_bank cce_rx
LEVELS = $(PARTITIONS) cce_top
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS = 8

# The platform sets its own list, so DFFHQx4 (which has no scan twin) is
# barred here on the flow's command line. The flow's own makefile misses
# some intermediate files when run in parallel, so each run is serial.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# THREADS
# Each level runs on a fixed number of threads, which NUM_CORES on the
# command line does not change, so that every build of a level from the same
# inputs gives the same database.
threads_cce_bank = 7
threads_cce_rx = 7
threads_cce_top = 12

# The route repair (flow/common/route_repair.tcl) and a level's own scripts
# ahead of the tree (flow/LEVEL/pre_cts.tcl) and of the detailed route
# (flow/LEVEL/pre_detail_route.tcl) are named here, not in a level's
# configuration, so that adding them restarted no level at its floorplan.
detail_route_hook = $(wildcard flow/$(1)/pre_detail_route.tcl)
tree_hook = $(wildcard flow/$(1)/pre_cts.tcl)
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  FLOW_VARIANT=base NUM_CORES=$(threads_$(1)) DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(call tree_hook,$(1)),PRE_CTS_TCL=$(CURDIR)/$(call tree_hook,$(1))) \
  $(if $(call detail_route_hook,$(1)),PRE_DETAIL_ROUTE_TCL=$(CURDIR)/$(call detail_route_hook,$(1))) \
  PRE_FILLCELL_TCL=$(CURDIR)/flow/common/route_repair.tcl $(ORFS_ARGS)
results = build/$(1)/results/asap7/$(1)/base

# CONTENT STAMPS
# The flow decides by dates, so the project's own steps decide by content: a
# step runs when the digest of its inputs differs from the one kept in its
# stamp file, and a result that comes out the same as before is not
# replaced, so that its date does not restart the steps that read it.
digest = $$(cat $(1) | sha1sum | cut -c1-40)
stale = [ ! -e $(1) ] || [ "$$(cat $(1))" != "$(call digest,$(2))" ]
stamp = echo $(call digest,$(2)) > $(1)
replace_if_changed = if cmp -s $(1) $(2); then rm -f $(1); else mv -f $(1) $(2); fi

# The flow tracks its inputs but not the project's hook scripts. A stage is
# removed, so that the run restarts there, when the content of one of its
# scripts differs from the content it was made with, kept as a digest beside
# it. A stage without a digest is taken as made with the scripts as they are.
define restart_after
	@stage=$(call results,$(1))/$(2); digest=$$(cat $(3) | sha1sum | cut -c1-40); \
	if [ -e $$stage ] && [ -e $$stage.inputs ] && [ "$$(cat $$stage.inputs)" != "$$digest" ]; then \
	  echo "$(1): $(2) was made from other scripts, and is made again"; rm -f $$stage; \
	fi; \
	mkdir -p $(call results,$(1)); echo $$digest > $$stage.inputs
endef

# A common hook script that only some levels' configurations name.
named_in_config = $(if $(shell grep -l $(2) flow/$(1)/config.mk),flow/common/$(2).tcl)
# A common script that a level's own hook sources.
sourced_by = $(if $(shell grep -ls $(3) flow/$(1)/$(2).tcl),flow/common/$(3).tcl)

.PHONY: all
all: $(addprefix place-,$(LEVELS))

# SYNTHESIS
.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call restart_after,$*,1_1_yosys_canonicalize.rtlil,flow/synth/synth.tcl)
	$(call orfs,$*) $(CURDIR)/$(call results,$*)/1_2_yosys.v
	cp $(call results,$*)/1_2_yosys.v build/$*/synth.v.new
	$(call replace_if_changed,build/$*/synth.v.new,build/$*/synth.v)
	@awk '/cells$$/ { print "$*: " $$1 " cells" }' build/$*/reports/asap7/$*/base/synth_stat.txt | tail -1

# FLOORPLAN
# The flow reads a partition's LEF by date but not its Liberty views, so
# the top restarts at its floorplan when the content of any view changes:
# the receive partition's closure changed its views and not its LEF.
partition_views = $(if $(filter cce_top,$(1)),$(foreach level,$(PARTITIONS),$(addprefix build/$(level)/,$(call view_files,$(level)))))
.PHONY: $(addprefix floorplan-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call restart_after,$*,2_1_floorplan.odb,flow/common/common.mk flow/$*/config.mk flow/$*/pins.tcl flow/common/floorplan.tcl flow/common/fastroute.tcl $(wildcard flow/$*/fastroute.tcl) flow/scan/swap.tcl $(call partition_views,$*))
	$(call restart_after,$*,2_2_floorplan_macro.odb,flow/$*/macros.tcl)
	$(call restart_after,$*,2_4_floorplan_pdn.odb,$(wildcard flow/$*/pdn.tcl) flow/common/pdn_partition.tcl)
	$(call orfs,$*) floorplan

# PLACEMENT
# Through global and detailed placement with setup repair, then a trial
# global route for the placement report, which is made again only when the
# placement or its script is newer.
.PHONY: $(addprefix place-,$(LEVELS))
$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call restart_after,$*,3_3_place_gp.odb,flow/scan/stitch.tcl $(wildcard flow/$*/global_place.tcl flow/$*/pre_global_place.tcl flow/$*/post_global_place.tcl))
	$(call restart_after,$*,3_5_place_dp.odb,flow/common/place_repair.tcl $(call named_in_config,$*,legalize))
	$(call orfs,$*) place
	@if [ ! build/$*/placed.odb -nt $(call results,$*)/3_place.odb ] \
	  || [ flow/common/place_report.tcl -nt build/$*/place_report.txt ]; then \
	  cp $(call results,$*)/3_place.odb build/$*/placed.odb && \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report; \
	fi
	@cat build/$*/place_report.txt

floorplan-cce_top: $(addprefix abstract-,$(PARTITIONS))

# GLOBAL PLACEMENT
# Through global placement and the scan stitch only, with the placement
# checks but no repair and no trial route, for CI. The report legalizes the
# placement and writes it as the placed database.
.PHONY: $(addprefix global-place-,$(LEVELS))
$(addprefix global-place-,$(LEVELS)): global-place-%: floorplan-%
	$(call restart_after,$*,3_3_place_gp.odb,flow/scan/stitch.tcl $(wildcard flow/$*/global_place.tcl flow/$*/pre_global_place.tcl flow/$*/post_global_place.tcl))
	$(call orfs,$*) $(CURDIR)/$(call results,$*)/3_3_place_gp.odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report \
	  PLACE_STAGE=3_3_place_gp TRIAL_ROUTE=0
	@cat build/$*/place_report.txt

# PARTITION VIEWS
# The abstract LEF and a Liberty view a corner, each from a session of its
# own, from the routed database. A view of a placement has no clock tree,
# and one gave the receive partition's clock pin 5,053 ps of insertion, which
# the top's tree then matched with a chain of delay buffers. ABSTRACT_STAGE
# can name an earlier database with a tree (4_cts) for a trial of the top.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_NEEDS = $(if $(filter 6_final 5_route,$(ABSTRACT_STAGE)),final,place)
VIEW_CORNERS = slow typical fast
.PHONY: $(addprefix abstract-,$(PARTITIONS))
# A level with a closure stage takes its routed views from that stage's
# variant.
view_variant = $(if $(and $(filter $(1),$(CLOSED_LEVELS)),$(filter 6_final,$(ABSTRACT_STAGE))),close,base)
view_inputs = build/$(1)/results/asap7/$(1)/$(call view_variant,$(1))/$(ABSTRACT_STAGE).odb \
  flow/common/abstract.tcl flow/sdc/$(1).sdc
view_files = $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_slow.clock $(1)_typical.clock $(1)_fast.clock
$(addprefix abstract-,$(PARTITIONS)): abstract-%: $(ABSTRACT_NEEDS)-%
	@if $(call stale,build/$*/views.inputs,$(call view_inputs,$*)); then \
	  rm -rf build/$*/views.new && mkdir -p build/$*/views.new && \
	  $(foreach corner,$(VIEW_CORNERS),$(call orfs,$*) FLOW_VARIANT=$(call view_variant,$*) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	    ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=$(corner) VIEW_DIR=$(CURDIR)/build/$*/views.new &&) \
	  for file in $(call view_files,$*); do \
	    $(call replace_if_changed,build/$*/views.new/$$file,build/$*/$$file); \
	  done && \
	  $(call stamp,build/$*/views.inputs,$(call view_inputs,$*)); \
	fi

# ROUTE AND FINISH
# Each level to its routed database and GDS, which sign-off reads from the
# level's build folder. The KLayout technology file names the LEFs by paths
# relative to the results folder, and the flow keeps it while it is newer
# than its template. In a build folder copied to another depth the GDS
# merge then found no LEF, streamed every cell as an empty dummy, and LVS
# saw 50,196 cells out of place, so the file is written again each time.
.PHONY: $(addprefix final-,$(LEVELS))
$(addprefix final-,$(LEVELS)): final-%: place-%
	rm -f build/$*/objects/asap7/$*/base/klayout.lyt
	$(call restart_after,$*,4_1_cts.odb,flow/common/finish.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_balance.tcl flow/scan/restitch.tcl flow/common/legalize.tcl $(wildcard flow/$*/partition_clocks.tcl flow/$*/pre_cts.tcl flow/$*/post_cts.tcl) $(call sourced_by,$*,pre_cts,scan_enable_split))
	$(call restart_after,$*,5_1_grt.odb,flow/common/route.mk flow/common/pre_global_route.tcl flow/common/legalize.tcl $(call named_in_config,$*,congested_route) $(wildcard flow/$*/pre_global_route.tcl))
	$(call restart_after,$*,5_2_route.odb,$(call detail_route_hook,$*))
	$(call restart_after,$*,5_3_fillcell.odb,flow/common/route_repair.tcl)
	$(call orfs,$*) $(CURDIR)/build/$*/logs/asap7/$*/base/6_report.log
	@if $(call stale,build/$*/gds.inputs,$(call gds_inputs,$*)); then \
	  $(call orfs,$*) do-gds && $(call stamp,build/$*/gds.inputs,$(call gds_inputs,$*)); \
	fi
	$(if $(filter $*,$(CLOSED_LEVELS)),$(MAKE) close-$*, \
	  cp $(call results,$*)/6_final.odb build/$*/final.odb.new && \
	  $(call replace_if_changed,build/$*/final.odb.new,build/$*/final.odb) && \
	  cp $(call results,$*)/6_final.gds build/$*/final.gds.new && \
	  $(call replace_if_changed,build/$*/final.gds.new,build/$*/final.gds))

# The flow streams the GDS again at every run, because its rule names a
# phony check as a prerequisite, and each new stream carries a new date in
# its header. The project streams it only when the routed design or a
# partition's GDS has changed.
gds_inputs = $(call results,$(1))/6_final.def $(if $(filter cce_top,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/final.gds))

# POST-ROUTE CLOSURE
# The flow's last repair works on global-route parasitics. A level named
# here is repaired once more on its routed database with extracted
# parasitics, in a variant of its own that the flow's report and GDS steps
# then finish, and that variant gives the level's final database. It first
# trims the extracted clock tree where port registers or a clock pin's slew
# stand near their limits (flow/common/clock_trim.tcl). The receive
# partition is closed too, because its hold from scan_in[0] to the chain's
# first register, met on global-route parasitics, can miss on the
# extraction.
CLOSED_LEVELS = cce_rx cce_top
closed = build/$(1)/results/asap7/$(1)/close
orfs_close = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  FLOW_VARIANT=close NUM_CORES=$(threads_$(1)) DONT_USE_CELLS='$(DONT_USE)' $(ORFS_ARGS)

# The closed layout's GDS is streamed again on its own when a partition's
# GDS changes. The base GDS is not among the closure's inputs, because each
# stream carries a new date and would restart the top's whole closure.
close_inputs = $(call results,$(1))/6_final.odb flow/common/close.tcl \
  flow/common/eco.tcl flow/common/clock_trim.tcl flow/sdc/$(1).sdc
close_gds_inputs = $(call closed,$(1))/6_final.def \
  $(if $(filter cce_top,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/final.gds))
.PHONY: $(addprefix close-,$(LEVELS))
$(addprefix close-,$(LEVELS)): close-%:
	@if $(call stale,build/$*/close.inputs,$(call close_inputs,$*)) || [ ! -e build/$*/final.odb ]; then \
	  mkdir -p $(call closed,$*) && \
	  cp $(call results,$*)/6_final.odb $(call closed,$*)/close_base.odb && \
	  $(call orfs_close,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/close.tcl RUN_LOG_NAME_STEM=close && \
	  $(call orfs_close,$*) do-6_report && \
	  cp $(call closed,$*)/6_final.odb build/$*/final.odb && \
	  rm -f build/$*/close_gds.inputs && \
	  $(call stamp,build/$*/close.inputs,$(call close_inputs,$*)); \
	fi
	@if $(call stale,build/$*/close_gds.inputs,$(call close_gds_inputs,$*)) || [ ! -e build/$*/final.gds ]; then \
	  $(call orfs_close,$*) do-gds && \
	  cp $(call closed,$*)/6_final.gds build/$*/final.gds && \
	  $(call stamp,build/$*/close_gds.inputs,$(call close_gds_inputs,$*)); \
	fi

# ECO
# The top's ECO revision is a script on a copy of the routed base top, in a
# variant of its own, which the flow's report and GDS steps then finish. Its
# fabric budget reaches the top's SDC as FABRIC_DELAY. The base top is not
# built here: its routed database must exist. The share of added and moved
# cells is counted against the base at the end.
ECO_HOME = build/cce_top_eco
ECO_RESULTS = $(ECO_HOME)/results/asap7/cce_top/eco
orfs_eco = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cce_top/config.mk WORK_HOME=$(CURDIR)/$(ECO_HOME) \
  FLOW_VARIANT=eco NUM_CORES=$(threads_cce_top) DONT_USE_CELLS='$(DONT_USE)' FABRIC_DELAY=$(ECO_FABRIC_BUDGET) $(ORFS_ARGS)

.PHONY: eco-cce_top
eco_inputs = build/cce_top/final.odb build/cce_top/synth.v flow/cce_top/eco.tcl flow/common/eco.tcl \
  flow/sdc/cce_top.sdc $(wildcard eco/*)
eco-cce_top:
	@test -e build/cce_top/final.odb || { echo "eco-cce_top: build/cce_top/final.odb, the routed base top, is missing"; exit 1; }
	@if $(call stale,$(ECO_HOME)/eco.inputs,$(eco_inputs)) || [ ! -e $(ECO_HOME)/final.odb ]; then \
	  $(MAKE) eco-run && $(call stamp,$(ECO_HOME)/eco.inputs,$(eco_inputs)); \
	fi
	scripts/eco_cells.py build/cce_top/final.odb $(ECO_HOME)/final.odb > $(ECO_HOME)/cells.txt; \
	  status=$$?; grep -v '^\[INFO' $(ECO_HOME)/cells.txt; exit $$status

.PHONY: eco-run
eco-run:
	rm -f $(ECO_HOME)/final.odb $(ECO_HOME)/final.gds
	mkdir -p $(ECO_RESULTS)
	cp build/cce_top/final.odb $(ECO_RESULTS)/eco_base.odb
	cp build/cce_top/synth.v $(ECO_HOME)/synth.v
	$(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/cce_top/eco.tcl RUN_LOG_NAME_STEM=eco
	$(orfs_eco) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_HOME)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HOME)/final.gds

# BUMPS
# The top's supply feed points for the drop analysis, one group a bump,
# generated from the top's grid and outline.
BUMPS = signoff/cce_top.bumps.toml
.PHONY: bumps
bumps: $(BUMPS)
$(BUMPS): scripts/bump_sources.py flow/cce_top/pdn.tcl flow/cce_top/config.mk
	scripts/bump_sources.py --out $@

# SIGN-OFF
# The top is built on views of the routed partitions, and the ECO revision
# on the routed top. The ECO's build and cell count, every level's sign-off,
# every own check and the hand-off views run, whatever an earlier one gave.
# The last lines give each level's verdict and the steps that failed, and
# the target fails if any step failed. An ECO that fails its build leaves
# no database, so its sign-off fails too.
verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/$(1)/report.json
.PHONY: signoff
signoff: bumps
	$(MAKE) -j 2 $(addprefix final-,$(PARTITIONS))
	$(MAKE) final-cce_top
	failed=; verdicts=; \
	$(MAKE) eco-cce_top || failed="$$failed eco-cce_top"; \
	for level in $(LEVELS) cce_top_eco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	  verdicts="$$verdicts $$level $$($(call verdict,$$level) || echo without a report),"; \
	done; \
	for check in $(CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	echo "make signoff: verdicts$${verdicts%,}"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: no step failed"

# OWN CHECKS
# What the project's targets need and sign-off does not measure, on the
# final databases. Each script's self-test shows it failing on a bad input.
FINAL = $(foreach level,$(1),build/$(level)/final.odb)
# A level's final netlist, with its SPEF beside it, from the closure variant
# where the level has one.
final_netlist = build/$(1)/results/asap7/$(1)/$(if $(filter $(1),$(CLOSED_LEVELS)),close,base)/6_final.v
FLAT_INPUTS = $(foreach level,$(LEVELS),--netlist $(level)=$(call final_netlist,$(level)) \
  --spef $(level)=$(basename $(call final_netlist,$(level))).spef)
CHECKS = checks-layout checks-scan checks-reset checks-flat checks-power checks-eco
.PHONY: checks $(CHECKS)
checks: $(CHECKS)

checks-layout:
	scripts/check_floorplan.py --self-test
	status=0; for level in $(LEVELS); do \
	  scripts/check_floorplan.py --final $$level build/$$level/final.odb || status=1; \
	done; exit $$status

checks-scan:
	scripts/scan_shift.py --self-test $(call FINAL,cce_bank) --out build/gate/scan-self-test
	scripts/scan_shift.py $(call FINAL,cce_bank) --out build/gate/scan-cce_bank
	scripts/scan_shift.py $(call FINAL,cce_rx) --out build/gate/scan-cce_rx
	scripts/scan_shift.py $(call FINAL,cce_top cce_bank cce_rx) --out build/gate/scan-cce_top

checks-reset:
	scripts/reset_sim.py --self-test $(foreach level,cce_top cce_bank cce_rx,build/$(level)/synth.v) --out build/gate/reset-self-test
	scripts/reset_sim.py $(call FINAL,cce_top cce_bank cce_rx) --out build/gate/reset-final

checks-flat:
	scripts/flat_timing.tcl --self-test --out build/flat_timing/self-test
	scripts/flat_timing.tcl $(FLAT_INPUTS) --out build/flat_timing/final

checks-power:
	scripts/idle_power.py --self-test --out build/power/self-test
	scripts/idle_power.py $(foreach level,$(LEVELS),$(call final_netlist,$(level))) --out build/power/idle

# The sign-off's port check binds the specification's 530 ps fabric entry,
# which comes first, so the ECO's own 647 ps is held by a script of ours,
# with the FABRIC_DELAY that the ECO's sign-off gives its SDC.
ECO_FABRIC_BUDGET = 647
ECO_SIGNOFF_FABRIC_DELAY := $(shell sed -n 's/.*FABRIC_DELAY = "\([0-9]*\)".*/\1/p' signoff/cce_top_eco.toml)
checks-eco:
	scripts/eco_cells.py --self-test
	scripts/eco_cells.py build/cce_top/final.odb build/cce_top_eco/final.odb
	scripts/eco_budget.tcl --self-test --netlist build/cce_top/synth.v --out build/eco_budget/self-test
	scripts/eco_budget.tcl --netlist build/cce_top_eco/synth.v --budget $(ECO_FABRIC_BUDGET) \
	  --fabric-delay $(or $(ECO_SIGNOFF_FABRIC_DELAY),missing) --out build/eco_budget/eco

# MODELS AND BENCH
.PHONY: model bench
model:
	$(MAKE) -C model

bench:
	signoff run signoff/cce_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# CI
# The bench and mutants run beside the bank's placement, the other levels'
# synthesis after them, then the early constraint checks and the floorplan
# check. Each placement fault stops the run.
PLACE_FAULTS = constraints_matching_nothing unconstrained_endpoints unclocked_registers \
  illegal_macros unconnected_supply_pins

.PHONY: ci ci-bench ci-place ci-synth ci-early ci-floorplan test-eco-retry
ci:
	$(MAKE) -j 3 ci-bench ci-place ci-synth
	$(MAKE) ci-early ci-floorplan test-eco-retry

ci-bench:
	signoff run signoff/cce_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench

ci-place: global-place-cce_bank
	@gawk -v faults="$(PLACE_FAULTS)" 'BEGIN { split(faults, names, " "); for (i in names) wanted[names[i]] = 1 } \
	  $$1 in wanted { seen++; if ($$2 != 0) { print "FAIL " $$0; bad = 1 } } \
	  END { if (seen != length(wanted)) { print "FAIL placement report incomplete"; bad = 1 } exit bad }' \
	  build/cce_bank/place_report.txt
	@echo "cce_bank placement: no unconstrained endpoint, unmatched constraint, illegal macro or open supply"

ci-synth:
	$(MAKE) synth-cce_rx synth-cce_top

ci-early:
	signoff run signoff/cce_bank.toml --early build/cce_bank/placed.odb --out $(SIGNOFF_OUT)/cce_bank.early
	signoff run signoff/cce_rx.toml --early build/cce_rx/synth.v --out $(SIGNOFF_OUT)/cce_rx.early
	signoff run signoff/cce_top.toml --early build/cce_top/synth.v --out $(SIGNOFF_OUT)/cce_top.early

ci-floorplan:
	scripts/check_floorplan.py --self-test
	scripts/check_floorplan.py cce_bank build/cce_bank/placed.odb

# The route retry of the ECO and the closure (flow/common/eco.tcl) on a
# small top. Under the closure's rule the ECO's register must be seen to
# move, and the run to fail.
test-eco-retry:
	openroad -no_init -no_splash -exit tests/eco_retry.tcl
	@mkdir -p build; ECO_RETRY_BAD=1 openroad -no_init -no_splash -exit tests/eco_retry.tcl \
	  > build/eco_retry_bad.log 2>&1; \
	if grep -q '^FAIL eco-register-again: keeps clock cell state_reg_0' build/eco_retry_bad.log \
	  && grep -q '^ECO RETRY FAIL' build/eco_retry_bad.log; then \
	  echo "tests/eco_retry.tcl fails with registers free to move, as it must"; \
	else echo "FAIL tests/eco_retry.tcl did not fail with registers free to move"; exit 1; fi

include flow/handoff.mk
