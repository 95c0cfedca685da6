# ==============================================================================
# layout.mk : layout stages, views, GDS and pictures of both levels
# ==============================================================================

LAYOUT               := $(BUILD)/layout
LAYOUT_THREADS       ?= 8
LAYER_RC             ?= flow/layer_rc.tcl
RCX_RULES            ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
GDS_LAYER_MAP        ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
OPENROAD             ?= openroad
KLAYOUT              ?= klayout
PICTURE_WIDTH        ?= 640
PICTURES             := doc/img

PARTITION_VIEWS      := $(LAYOUT)/cse_channel/views
VIEW_CORNERS         := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/cse_channel.lef \
                        $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/cse_channel_$(corner).lib)

LAYOUT_STAGES        := floorplan macros pins scan_swap pdn global_place scan_stitch place \
                        cts global_setup global_hold global_route route final
RC_COUPLING          := flow/rc_coupling.tcl flow/rc_coupling.py flow/rc_coupling_table.tcl flow/spef.py
LAYOUT_COMMON        := flow/load.tcl flow/settings_kit.tcl $(KIT)/kit.tcl $(LAYER_RC) flow/layer_rc_table.tcl \
                        flow/clock_rc_table.tcl $(RCX_RULES) $(RC_COUPLING)

$(foreach level,$(LEVELS), \
  $(eval PLACED_DEF_$(level) := $(LAYOUT)/$(level)/place.def) \
  $(eval FINAL_DEF_$(level)  := $(LAYOUT)/$(level)/final.def) \
  $(eval FINAL_GDS_$(level)  := $(LAYOUT)/$(level)/final.gds))

.PHONY: layout pictures floorplan-check FORCE \
        $(addprefix layout-,$(LEVELS)) \
        $(foreach level,$(LEVELS),$(addprefix layout-$(level)-,$(LAYOUT_STAGES) views gds))

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------
# A stamp holds a hash of everything that a step reads, the stamp of the step
# before included, so a step is redone when the content of its inputs
# changes, whatever the files' dates. Every stamp rule runs on each call and
# returns at once when its hash still matches.

# $(call input_hash,FILES)
input_hash = cat $(1) | sha256sum | cut -d' ' -f1

# $(call stamped,STAMP,INPUTS,OUTPUT,COMMAND)
stamped = @hash=$$($(call input_hash,$(2))) || exit 1; \
          if [ -f $(3) ] && [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then exit 0; fi; \
          echo "layout: $(1)"; rm -f $(1); \
          $(4) && echo $$hash > $(1)

# $(call layout_run,LEVEL,SCRIPT,LOG,ENVIRONMENT)
layout_run = mkdir -p $(LAYOUT)/$(1)/logs && \
             KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) \
             NETLIST=$(BUILD)/synth/$(1)/synth.v SDC=constraints/$(1)_func.sdc \
             LAYER_RC=$(LAYER_RC) RCX_RULES=$(RCX_RULES) PARTITION_VIEWS=$(PARTITION_VIEWS) $(4) \
             $(PLACE_ROUTE) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(2).tcl \
             >$(LAYOUT)/$(1)/logs/$(3).log 2>&1 \
             || { tail -30 $(LAYOUT)/$(1)/logs/$(3).log; exit 1; }

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage starts from the database of the one before, so that a change
# reruns the flow from the stage that it touches.
first_inputs_cse_channel := $(BUILD)/synth/cse_channel/synth.v constraints/cse_channel_func.sdc
first_inputs_ocalyn_cse  := $(BUILD)/synth/ocalyn_cse/synth.v constraints/ocalyn_cse_func.sdc \
                            $(PARTITION_VIEW_FILES)

# The top's floorplan reads the partition's views, which their own stamp
# brings up to date. Their content counts, not the stamp, so that a
# partition rebuilt to the same views leaves the top as it is.
first_stamp_cse_channel  :=
first_stamp_ocalyn_cse   := $(PARTITION_VIEWS)/views.stamp

# $(call layout_stage,LEVEL,STAGE,PREREQUISITES,INPUTS)
define layout_stage
$(LAYOUT)/$(1)/$(2).stamp: $(3) FORCE
	$$(call stamped,$$@,$(4) flow/$(2).tcl flow/settings_$(1).tcl $(LAYOUT_COMMON),$(LAYOUT)/$(1)/$(2).odb,$$(call layout_run,$(1),$(2),$(2)))

$(LAYOUT)/$(1)/$(2).odb $(LAYOUT)/$(1)/$(2).def: $(LAYOUT)/$(1)/$(2).stamp ;

layout-$(1)-$(2): $(LAYOUT)/$(1)/$(2).stamp
endef

$(foreach level,$(LEVELS), \
  $(eval $(call layout_stage,$(level),floorplan,$(first_stamp_$(level)) $(first_inputs_$(level)),$(first_inputs_$(level)))) \
  $(foreach index,$(wordlist 2,$(words $(LAYOUT_STAGES)),$(shell seq 1 $(words $(LAYOUT_STAGES)))), \
    $(eval previous := $(LAYOUT)/$(level)/$(word $(shell expr $(index) - 1),$(LAYOUT_STAGES)).stamp) \
    $(eval $(call layout_stage,$(level),$(word $(index),$(LAYOUT_STAGES)),$(previous),$(previous)))))

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# One session for each corner, since a session with several corners gives
# every view the slow corner's clock-to-output.
PARTITION_VIEW_STAGE ?= final

$(PARTITION_VIEWS)/views.stamp: $(LAYOUT)/cse_channel/$(PARTITION_VIEW_STAGE).stamp FORCE
	$(call stamped,$@,$< flow/abstract.tcl flow/settings_cse_channel.tcl $(LAYOUT_COMMON),$(PARTITION_VIEWS)/cse_channel.lef, \
	  $(foreach corner,$(VIEW_CORNERS), \
	    $(call layout_run,cse_channel,abstract,abstract_$(corner),CORNER=$(corner) ABSTRACT_STAGE=$(PARTITION_VIEW_STAGE)) &&) true)

$(PARTITION_VIEW_FILES): $(PARTITION_VIEWS)/views.stamp ;

layout-cse_channel-views: $(PARTITION_VIEWS)/views.stamp

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The final DEF with the layouts of the kit's cells and memory, and at the top
# those of the partitions.
gds_blocks_cse_channel  :=
gds_blocks_ocalyn_cse   := $(PARTITION_VIEWS)/cse_channel.lef
gds_layouts_cse_channel :=
gds_layouts_ocalyn_cse  := $(FINAL_GDS_cse_channel)
gds_stamps_cse_channel  :=
gds_stamps_ocalyn_cse   := $(LAYOUT)/cse_channel/gds.stamp $(PARTITION_VIEWS)/views.stamp

define gds_rules
$(LAYOUT)/$(1)/gds.stamp: $(LAYOUT)/$(1)/final.stamp $(gds_stamps_$(1)) FORCE
	$$(call stamped,$$@,$(LAYOUT)/$(1)/final.stamp $(gds_stamps_$(1)) flow/gds.py $(KIT)/kit.tcl,$(FINAL_GDS_$(1)), \
	  $(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(FINAL_DEF_$(1)) -rd out=$(FINAL_GDS_$(1)) -rd top=$(1) \
	    -rd kit=$(KIT)/kit.tcl -rd layer_map=$(GDS_LAYER_MAP) \
	    -rd blocks="$(gds_blocks_$(1))" -rd block_layouts="$(gds_layouts_$(1))" \
	    >$(LAYOUT)/$(1)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT)/$(1)/logs/gds.log; exit 1; })

$(FINAL_GDS_$(1)): $(LAYOUT)/$(1)/gds.stamp ;

layout-$(1)-gds: $(LAYOUT)/$(1)/gds.stamp
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ------------------------------------------------------------------------------
# Reports and pictures
# ------------------------------------------------------------------------------
# The placement's own report adds a global route of the placed cells and the
# supply grid check. Pictures of the final layouts go to the documents.
define report_rules
$(LAYOUT)/$(1)/report.stamp: $(LAYOUT)/$(1)/place.stamp FORCE
	$$(call stamped,$$@,$(LAYOUT)/$(1)/place.stamp flow/report.tcl,$(LAYOUT)/$(1)/reports/place_summary.txt, \
	  $$(call layout_run,$(1),report,report))

$(LAYOUT)/$(1)/picture.stamp: $(LAYOUT)/$(1)/final.stamp FORCE
	$$(call stamped,$$@,$(LAYOUT)/$(1)/final.stamp flow/picture.tcl,$(PICTURES)/$(1).png, \
	  mkdir -p $(PICTURES) && \
	  KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) STAGE=final \
	  PICTURE=$(PICTURES)/$(1).png PICTURE_WIDTH=$(PICTURE_WIDTH) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  >$(LAYOUT)/$(1)/logs/picture.log 2>&1 || { tail -30 $(LAYOUT)/$(1)/logs/picture.log; exit 1; })
endef
$(foreach level,$(LEVELS),$(eval $(call report_rules,$(level))))

pictures: $(foreach level,$(LEVELS),$(LAYOUT)/$(level)/picture.stamp)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
layout-cse_channel: $(LAYOUT)/cse_channel/report.stamp $(LAYOUT)/cse_channel/gds.stamp \
                    $(PARTITION_VIEWS)/views.stamp

layout-ocalyn_cse: $(LAYOUT)/ocalyn_cse/report.stamp $(LAYOUT)/ocalyn_cse/gds.stamp

layout: $(addprefix layout-,$(LEVELS))

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
floorplan-check: $(foreach level,$(LEVELS),$(LAYOUT)/$(level)/place.stamp)
	@for level in $(LEVELS); do \
	    KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$$level RESULTS=$(LAYOUT)/$$level \
	    PARTITION_VIEWS=$(PARTITION_VIEWS) STAGE=place \
	    $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Wire values and stage margins
# ------------------------------------------------------------------------------
# Each routed level gets a reference extraction, the global-route estimate of
# each layer alone with the global routes and the tracks of every gcell, its
# worst setup paths on extracted and on estimated wires and the setup slack
# of every endpoint at each stage. rc-fit writes the per-layer table from
# them, and rc-coupling-fit the ground and coupling values with which the
# global-route stage weights its last estimate by track usage. rc-report
# holds the tables and the stage margins to their targets, against the
# endpoint slacks of the sign-off run.
RC_STAGES := place cts global_route route

define rc_rules
$(LAYOUT)/$(1)/rc.stamp: $(LAYOUT)/$(1)/final.stamp FORCE
	$$(call stamped,$$@,$(LAYOUT)/$(1)/final.stamp flow/rc_extract.tcl flow/rc_sample.tcl flow/rc_paths.tcl \
	    flow/stage_slack.tcl,$(LAYOUT)/$(1)/rc/paths_estimated.txt, \
	  KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) RCX_RULES=$(RCX_RULES) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/rc_extract.tcl \
	  >$(LAYOUT)/$(1)/logs/rc_extract.log 2>&1 || { tail -20 $(LAYOUT)/$(1)/logs/rc_extract.log; exit 1; }; \
	  $$(call layout_run,$(1),rc_sample,rc_sample) && \
	  $$(call layout_run,$(1),rc_paths,rc_paths_extracted,WIRES=extracted) && \
	  $$(call layout_run,$(1),rc_paths,rc_paths_estimated,WIRES=estimated) && \
	  $(foreach stage,$(RC_STAGES),$$(call layout_run,$(1),stage_slack,stage_slack_$(stage),STAGE=$(stage)) &&) true)
endef
$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level))))

RC_STAMPS := $(foreach level,$(LEVELS),$(LAYOUT)/$(level)/rc.stamp)

.PHONY: rc-data rc-fit rc-coupling-fit rc-report rc-length clock-report
rc-data: $(RC_STAMPS)

# Insertion delay and skew of each clock at the registers of each level,
# extracted, slow corner
clock-report: $(RC_STAMPS)
	$(foreach level,$(LEVELS), \
	  KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(level) RESULTS=$(LAYOUT)/$(level) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) SDC=constraints/$(level)_func.sdc LAYER_RC=$(LAYER_RC) \
	  $(PLACE_ROUTE) -threads $(LAYOUT_THREADS) -no_splash -exit flow/clock_report.tcl \
	  >$(LAYOUT)/$(level)/logs/clock_report.log 2>&1 || { tail -20 $(LAYOUT)/$(level)/logs/clock_report.log; exit 1; }; \
	  echo $(level) && cat $(LAYOUT)/$(level)/rc/clock_summary.txt &&) true

# Where the long nets' routed length and layers differ from their global
# routes: detours, pins and short branches, layer changes and the estimate's
# own pricing of length
rc-length: $(RC_STAMPS)
	$(foreach level,$(LEVELS), \
	  KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(level) RESULTS=$(LAYOUT)/$(level) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) LENGTH_DIR=$(LAYOUT)/$(level)/length \
	  $(PLACE_ROUTE) -threads $(LAYOUT_THREADS) -no_splash -exit flow/rc_length.tcl \
	  >$(LAYOUT)/$(level)/logs/rc_length.log 2>&1 || { tail -20 $(LAYOUT)/$(level)/logs/rc_length.log; exit 1; };)
	python3 flow/rc_length.py --layer-rc flow/layer_rc_table.tcl --bundle u_delay_line.taps_ \
	  $(foreach level,$(LEVELS),--level $(level) $(LAYOUT)/$(level)/rc $(LAYOUT)/$(level)/length) \
	  >$(LAYOUT)/rc_length.txt
	cat $(LAYOUT)/rc_length.txt

# Each writes its committed table anew, which starts every layout over.
rc-fit: $(RC_STAMPS)
	python3 flow/rc_fit.py --levels $(foreach level,$(LEVELS),$(LAYOUT)/$(level)) \
	  --output flow/layer_rc_table.tcl
	python3 flow/rc_clock_fit.py --levels $(foreach level,$(LEVELS),$(LAYOUT)/$(level)) \
	  --output flow/clock_rc_table.tcl

rc-coupling-fit: $(RC_STAMPS)
	python3 flow/rc_coupling_fit.py --levels $(foreach level,$(LEVELS),$(LAYOUT)/$(level)) \
	  --output flow/rc_coupling_table.tcl

rc-report: $(RC_STAMPS)
	python3 flow/rc_report.py --pending signoff/pending --output $(LAYOUT)/rc_report.txt \
	  --liberty $(SLOW_LIBERTY) $(PARTITION_VIEWS)/cse_channel_slow_1p08V_125C.lib \
	  $(foreach level,$(LEVELS),--level $(level) $(LAYOUT)/$(level) $(SIGNOFF_OUT)/$(level))
