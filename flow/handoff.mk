# HAND-OFF VIEWS
# The views that chip integration takes, one folder a revision, each from
# its level's final database and GDS, which are not built here: they must
# exist, from make signoff or the final and eco targets. A level's views are
# made again when the digest of its database, GDS, scripts or SDC differs
# from its stamp, and a view that comes out the same is not replaced. The
# SPEF carries the date of its extraction, so it is always replaced then.
# The ECO leaves the partitions as they are (scripts/eco_cells.py fails when
# one changed), so their views are made once, in the base folder, and
# copied into the ECO's, so that each folder holds the whole device.
HANDOFF = build/handoff
HANDOFF_THREADS = 2
HANDOFF_MODES = func shift
HANDOFF_LEVELS = $(LEVELS) cce_top_eco

handoff_home = $(if $(filter cce_top_eco,$(1)),$(ECO_HOME),build/$(1))
handoff_design = $(patsubst %_eco,%,$(1))
handoff_folder = $(HANDOFF)/$(if $(filter cce_top_eco,$(1)),eco,base)
handoff_stage = $(call handoff_home,$(1))/results/asap7/$(call handoff_design,$(1))/handoff
handoff_orfs = $(if $(filter cce_top_eco,$(1)),$(orfs_eco),$(call orfs,$(1))) FLOW_VARIANT=handoff \
  NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(CURDIR)/flow/common/handoff.tcl \
  HANDOFF_ODB=$(CURDIR)/$(call handoff_home,$(1))/final.odb

# The extraction rules describe one process corner, so one SPEF serves the
# three corners and its name says so. The SDC comes a mode and a corner,
# since its port budgets name the register nearest the mean clock arrival
# at that corner, as in sign-off.
handoff_files = $(1).gds $(1).lef $(1).v $(1)_all_corners.spef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).clock) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc))

handoff_present = ( for file in $(call handoff_files,$(2)); do test -e $(1)/$$file || exit 1; done )

# The tops are timed on the partitions' own views, as in sign-off.
handoff_inputs = $(call handoff_home,$(1))/final.odb $(call handoff_home,$(1))/final.gds \
  flow/common/handoff.tcl flow/sdc/$(call handoff_design,$(1)).sdc /opt/signoff/sdc.tcl \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  $(if $(filter cce_top%,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
    $(foreach corner,$(VIEW_CORNERS),build/$(level)/$(level)_$(corner).lib)))

.PHONY: handoff handoff-base handoff-eco $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: handoff-base handoff-eco

handoff-base: $(addprefix handoff-,$(LEVELS))

handoff-eco: handoff-cce_top_eco $(addprefix handoff-,$(PARTITIONS))
	@mkdir -p $(HANDOFF)/eco
	@for file in $(foreach level,$(PARTITIONS),$(call handoff_files,$(level))); do \
	  cp $(HANDOFF)/base/$$file $(HANDOFF)/eco/$$file.new || exit 1; \
	  $(call replace_if_changed,$(HANDOFF)/eco/$$file.new,$(HANDOFF)/eco/$$file) || exit 1; \
	done

# LEF, netlist and SPEF first, since the timing models and the mode
# constraints read that SPEF.
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@for file in final.odb final.gds; do \
	  test -e $(call handoff_home,$*)/$$file || { echo "handoff-$*: $(call handoff_home,$*)/$$file is missing"; exit 1; }; \
	done
	@if $(call stale,$(call handoff_home,$*)/handoff.inputs,$(call handoff_inputs,$*)) \
	  || ! $(call handoff_present,$(call handoff_folder,$*),$(call handoff_design,$*)); then \
	  rm -rf $(call handoff_stage,$*) && mkdir -p $(call handoff_stage,$*) $(call handoff_folder,$*) && \
	  cp $(call handoff_home,$*)/final.gds $(call handoff_stage,$*)/$(call handoff_design,$*).gds && \
	  $(call handoff_orfs,$*) run RUN_LOG_NAME_STEM=handoff_layout HANDOFF_VIEW=layout && \
	  $(foreach corner,$(VIEW_CORNERS),$(call handoff_orfs,$*) run RUN_LOG_NAME_STEM=handoff_$(corner) \
	    HANDOFF_VIEW=liberty CORNERS=$(corner) &&) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_orfs,$*) run \
	    RUN_LOG_NAME_STEM=handoff_$(mode)_$(corner) HANDOFF_VIEW=sdc SIGNOFF_MODE=$(mode) CORNERS=$(corner) &&)) \
	  for file in $(call handoff_files,$(call handoff_design,$*)); do \
	    test -s $(call handoff_stage,$*)/$$file || { echo "handoff-$*: $$file was not written"; exit 1; }; \
	  done && \
	  for file in $(call handoff_files,$(call handoff_design,$*)); do \
	    $(call replace_if_changed,$(call handoff_stage,$*)/$$file,$(call handoff_folder,$*)/$$file) || exit 1; \
	  done && \
	  $(call stamp,$(call handoff_home,$*)/handoff.inputs,$(call handoff_inputs,$*)); \
	fi
