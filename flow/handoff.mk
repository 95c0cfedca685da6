# ==============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ==============================================================================

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_CHECKS   := $(HANDOFF)/checks
HANDOFF_LOGS     := $(HANDOFF)/logs
HANDOFF_MODES    := func shift
HANDOFF_COMMIT    = $(shell git describe --always --dirty --abbrev=12)

# The specification's tolerance on the timing model's port slack, in ns
# below and above the flat timing's
MODEL_BELOW      ?= 0.36
MODEL_ABOVE      ?= 0.02

.PHONY: handoff handoff-levels handoff-views handoff-checks handoff-check-liberty handoff-check-lef handoff-check-sdc \
        handoff-check-netlist

# The views are written from the final layouts of both levels, which the
# layout rules bring up to date first. The manifest is written last, once
# every check has passed.
handoff_layouts := $(foreach level,$(LEVELS),$(LAYOUT)/$(level)/gds.stamp) $(PARTITION_VIEWS)/views.stamp

handoff-levels: handoff-views
	@$(MAKE) --no-print-directory handoff-checks
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --commit $(HANDOFF_COMMIT) \
	  --levels $(LEVELS) --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES)

handoff-views: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/extract_$(level).done) \
               $(HANDOFF_WORK)/model.done $(HANDOFF_WORK)/sdc.done $(HANDOFF_WORK)/copies.done

# $(call handoff_run,TOOL,LEVEL,SCRIPT,LOG,ENVIRONMENT)
handoff_run = mkdir -p $(HANDOFF_LOGS) && \
              KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(2) RESULTS=$(LAYOUT)/$(2) \
              LAYER_RC=$(LAYER_RC) RCX_RULES=$(RCX_RULES) PARTITION_VIEWS=$(PARTITION_VIEWS) \
              HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(5) \
              $(1) -threads $(HANDOFF_THREADS) -no_splash -exit $(3) >$(HANDOFF_LOGS)/$(4).log 2>&1 \
              || { tail -20 $(HANDOFF_LOGS)/$(4).log; exit 1; }

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# Both come from the final DEF in a session of the open tools, as sign-off
# reads and extracts it.
define handoff_extract_rules
$(HANDOFF_WORK)/extract_$(1).done: $(handoff_layouts) flow/handoff_extract.tcl flow/signoff_rc.tcl $(LAYER_RC)
	@mkdir -p $(HANDOFF_WORK)
	$$(call handoff_run,$(OPENROAD),$(1),flow/handoff_extract.tcl,extract_$(1))
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_extract_rules,$(level))))

# ------------------------------------------------------------------------------
# Timing model and abstract of the top
# ------------------------------------------------------------------------------
# One session for each corner, as for the partition's views
$(HANDOFF_WORK)/model.done: $(HANDOFF_WORK)/extract_ocalyn_cse.done flow/handoff_model.tcl \
                            constraints/ocalyn_cse_func.sdc
	$(foreach corner,$(VIEW_CORNERS), \
	  $(call handoff_run,$(PLACE_ROUTE),ocalyn_cse,flow/handoff_model.tcl,model_$(corner), \
	    SDC=constraints/ocalyn_cse_func.sdc CORNER=$(corner)) &&) true
	@touch $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
$(HANDOFF_WORK)/sdc.done: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/extract_$(level).done) flow/handoff_sdc.tcl \
                          $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)_$(mode).sdc))
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_run,$(PLACE_ROUTE),$(level),flow/handoff_sdc.tcl,sdc_$(level)_$(mode), \
	    SDC=constraints/$(level)_$(mode).sdc MODE=$(mode) COMMIT=$(HANDOFF_COMMIT)) &&)) true
	@touch $@

# ------------------------------------------------------------------------------
# Layouts and the partition's views
# ------------------------------------------------------------------------------
# The partition's abstract and timing views are those that the top was
# built and signed off with.
$(HANDOFF_WORK)/copies.done: $(handoff_layouts)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF_WORK)
	$(foreach level,$(LEVELS),cp $(FINAL_GDS_$(level)) $(HANDOFF)/gds/$(level).gds &&) true
	cp $(PARTITION_VIEWS)/cse_channel.lef $(HANDOFF)/lef/cse_channel.lef
	$(foreach corner,$(VIEW_CORNERS), \
	  cp $(PARTITION_VIEWS)/cse_channel_$(corner).lib $(HANDOFF)/lib/cse_channel_$(corner).lib &&) true
	@touch $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Each check reads only the hand-off folder, so it can be run on a damaged
# copy with HANDOFF naming the copy.
handoff-checks: handoff-check-liberty handoff-check-lef handoff-check-sdc handoff-check-netlist

# The top's model in place of the block, against flat timing of both
# netlists on their parasitics, under the committed constraints of the
# functional mode. The flat session also fails on any net without
# parasitics.
handoff_slack = KIT_VIEW=$(KIT)/kit.tcl CORNER=$(1) MODE=func SDC=constraints/ocalyn_cse_func.sdc \
                OUT=$(HANDOFF_CHECKS)/liberty/$(2)_$(1).txt REFERENCE=$(HANDOFF_CHECKS)/liberty/reference_$(1).txt \
                WORK=$(HANDOFF_WORK)/liberty_$(2)_$(1) TOP_NETLIST=$(HANDOFF)/netlist/ocalyn_cse.v $(3) \
                $(PLACE_ROUTE) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_port_slack.tcl \
                >$(HANDOFF_LOGS)/liberty_$(2)_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/liberty_$(2)_$(1).log; exit 1; }

handoff-check-liberty:
	@mkdir -p $(HANDOFF_CHECKS)/liberty $(HANDOFF_LOGS)
	@$(foreach corner,$(VIEW_CORNERS), \
	  $(call handoff_slack,$(corner),flat,PARTITION_NETLIST=$(HANDOFF)/netlist/cse_channel.v \
	    TOP_SPEF=$(HANDOFF)/spef/ocalyn_cse_$(corner).spef PARTITION_SPEF=$(HANDOFF)/spef/cse_channel_$(corner).spef) && \
	  $(call handoff_slack,$(corner),model,MODEL=$(HANDOFF)/lib/ocalyn_cse_$(corner).lib) &&) true
	@$(PYTHON) scripts/handoff_model_check.py --below $(MODEL_BELOW) --above $(MODEL_ABOVE) \
	  --report $(HANDOFF_CHECKS)/liberty/report.txt \
	  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/liberty/flat_$(corner).txt $(HANDOFF_CHECKS)/liberty/model_$(corner).txt)

# Every pin of each abstract against the labels of its level's layout
handoff_expect_cse_channel := --expect RM_IHPSG13_1P_256x32_c2_bm_bist=2
handoff_expect_ocalyn_cse  := --expect cse_channel=4 --expect RM_IHPSG13_1P_256x32_c2_bm_bist=12

handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECKS)/lef
	@$(foreach level,$(LEVELS), \
	  $(PYTHON) scripts/handoff_pins.py --lef $(HANDOFF)/lef/$(level).lef --gds $(HANDOFF)/gds/$(level).gds \
	    --top $(level) --layer-map $(GDS_LAYER_MAP) $(handoff_expect_$(level)) \
	    --report $(HANDOFF_CHECKS)/lef/$(level).txt &&) true

# Each level's constraints by mode in a fresh session on the final netlist,
# the partition by its views at the top. Any warning of the timer in that
# session fails the check too.
handoff_blocks_cse_channel :=
handoff_blocks_ocalyn_cse  := BLOCK_LEFS=$(HANDOFF)/lef/cse_channel.lef BLOCK_LIBS=$(HANDOFF)/lib/cse_channel_typ_1p20V_25C.lib

handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECKS)/sdc $(HANDOFF_LOGS)
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  KIT_VIEW=$(KIT)/kit.tcl CORNER=typ_1p20V_25C DESIGN=$(level) MODE=$(mode) \
	  HANDOFF_SDC=$(HANDOFF)/sdc/$(level)_$(mode).sdc NETLIST=$(HANDOFF)/netlist/$(level).v \
	  BLOCK_LEFS= BLOCK_LIBS= $(handoff_blocks_$(level)) REPORT=$(HANDOFF_CHECKS)/sdc/$(level)_$(mode).txt \
	  $(OPENROAD) -no_splash -exit scripts/handoff_sdc_check.tcl >$(HANDOFF_LOGS)/sdc_check_$(level)_$(mode).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_check_$(level)_$(mode).log; exit 1; }; \
	  grep -v '^\[INFO' $(HANDOFF_LOGS)/sdc_check_$(level)_$(mode).log; \
	  ! grep 'WARNING STA' $(HANDOFF_LOGS)/sdc_check_$(level)_$(mode).log || exit 1;)) true

# The netlist for chip LVS against the plain one of each level
handoff-check-netlist:
	@mkdir -p $(HANDOFF_CHECKS)/netlist
	@$(foreach level,$(LEVELS), \
	  $(PYTHON) scripts/handoff_netlist.py --netlist $(HANDOFF)/netlist/$(level).v \
	    --supply-netlist $(HANDOFF)/netlist/$(level)_pg.v --top $(level) \
	    --report $(HANDOFF_CHECKS)/netlist/$(level).txt &&) true
