# ==============================================================================
# checks.mk : the project's own checks beside sign-off
# ==============================================================================

CHECKS        := $(BUILD)/checks
CHECK_RTL     ?= rtl
PYTHON        ?= python3

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTER   := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBERTY  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
KIT_MODELS    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_DEFINES   := FUNCTIONAL

.PHONY: checks xprop scan-shift flat-timing tm2-spacing equiv exceptions \
        $(foreach level,$(LEVELS),check-stage-$(level) xprop-$(level) scan-shift-$(level) \
                                  tm2-spacing-$(level) equiv-$(level))

checks: xprop scan-shift flat-timing tm2-spacing equiv

# ------------------------------------------------------------------------------
# Latest stage of each level
# ------------------------------------------------------------------------------
# The checks judge the last stage that the layout has finished. Its netlist
# is written from its DEF. Stages before extraction get a placement estimate
# of their wires, and the routed stages name their extracted SPEF, which must
# then exist.
latest_stage   = $(lastword $(foreach stage,$(LAYOUT_STAGES), \
                   $(if $(wildcard $(LAYOUT)/$(1)/$(stage).stamp),$(stage))))
EXTRACTED      := route final
TREE_STAGES    := cts global_route route final

block_lefs_cse_channel :=
block_libs_cse_channel :=
block_lefs_ocalyn_cse  := $(PARTITION_VIEWS)/cse_channel.lef
block_libs_ocalyn_cse  := $(PARTITION_VIEWS)/cse_channel_slow_1p08V_125C.lib

# NETLIST_<level> and SPEF_<level> may name other files, such as damaged
# copies, on make's command line.
define stage_rules
STAGE_$(1)   := $(call latest_stage,$(1))
NETLIST_$(1) := $(CHECKS)/stage/$(1)/netlist.v
SPEF_$(1)    := $$(if $$(filter $$(STAGE_$(1)),$(EXTRACTED)),$(LAYOUT)/$(1)/$$(STAGE_$(1)).spef,$(CHECKS)/stage/$(1)/estimate.spef)
WIRES_$(1)   := $$(if $$(filter $$(STAGE_$(1)),$(EXTRACTED)),extracted,placement estimate)

check-stage-$(1):
	@test -n "$$(STAGE_$(1))" || { echo "checks: no layout stage of $(1) is finished"; exit 1; }
	@mkdir -p $(CHECKS)/stage/$(1)
	@echo "checks: $(1) at stage $$(STAGE_$(1)), wires $$(WIRES_$(1))"
	@rm -f $(CHECKS)/stage/$(1)/netlist.v $(CHECKS)/stage/$(1)/estimate.spef
	@KIT_VIEW=$(KIT)/kit.tcl DESIGN=$(1) OUT=$(CHECKS)/stage/$(1) STAGE_DEF=$(LAYOUT)/$(1)/$$(STAGE_$(1)).def \
	  BLOCK_LEFS="$(block_lefs_$(1))" BLOCK_LIBS="$(block_libs_$(1))" LAYER_RC=$(LAYER_RC) \
	  ESTIMATE=$$(if $$(filter $$(STAGE_$(1)),$(EXTRACTED)),0,1) \
	  $(PLACE_ROUTE) -threads 4 -no_splash -exit scripts/stage_netlist.tcl \
	  >$(CHECKS)/stage/$(1)/stage.log 2>&1 || { tail -20 $(CHECKS)/stage/$(1)/stage.log; exit 1; }
	@test -s $(CHECKS)/stage/$(1)/netlist.v || { echo "checks: no netlist written for $(1)"; exit 1; }
	@rm -f $(CHECKS)/stage/$(1)/extracted_*.spef
	@$$(if $$(filter $$(STAGE_$(1)),$(EXTRACTED)), \
	  KIT_VIEW=$(KIT)/kit.tcl FLOW=flow DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) OUT=$(CHECKS)/stage/$(1) \
	  STAGE_DEF=$(LAYOUT)/$(1)/$$(STAGE_$(1)).def LAYER_RC=$(LAYER_RC) RCX_RULES=$(RCX_RULES) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  $(OPENROAD) -threads 4 -no_splash -exit scripts/stage_extract.tcl \
	  >$(CHECKS)/stage/$(1)/extract.log 2>&1 || { tail -20 $(CHECKS)/stage/$(1)/extract.log; exit 1; },true)
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level))))

# ------------------------------------------------------------------------------
# Four-state simulation after reset
# ------------------------------------------------------------------------------
# CHECK_RTL names another copy of the RTL folder, such as a damaged one.
XPROP_DEFINES_cse_channel :=
XPROP_DEFINES_ocalyn_cse  := XPROP_TOP

define xprop_rules
xprop-$(1):
	@mkdir -p $(CHECKS)/xprop/$(1)
	@printf '%s\n' $(KIT_MODELS) $(patsubst rtl/%,$(CHECK_RTL)/%,$(call design_files,$(1))) \
	  scripts/xprop_tb.sv >$(CHECKS)/xprop/$(1)/files.f
	@$(call simulate,xprop_tb,$(CHECKS)/xprop/$(1)/files.f,$(CHECKS)/xprop/$(1)/sim.log, \
	  $(SIM_DEFINES) $(XPROP_DEFINES_$(1)),) || { tail -30 $(CHECKS)/xprop/$(1)/sim.log; exit 1; }
	@grep '^XPROP PASS' $(CHECKS)/xprop/$(1)/sim.log \
	  || { tail -30 $(CHECKS)/xprop/$(1)/sim.log; echo "xprop: $(1) gave no verdict"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call xprop_rules,$(level))))

xprop: $(addprefix xprop-,$(LEVELS))

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
# The top's chains run through its own segment and then the four partitions.
scan_netlists_cse_channel := $(NETLIST_cse_channel)
scan_netlists_ocalyn_cse  := $(NETLIST_cse_channel) $(NETLIST_ocalyn_cse)
scan_lengths_cse_channel  := $(LAYOUT)/cse_channel/scan_chains.txt
scan_lengths_ocalyn_cse   := $(LAYOUT)/ocalyn_cse/scan_chains.txt \
                             --inner $(LAYOUT)/cse_channel/scan_chains.txt --copies 4
SCAN_DEFINES_cse_channel  :=
SCAN_DEFINES_ocalyn_cse   := SCAN_TOP

define scan_rules
scan-shift-$(1): $(addprefix check-stage-,$(if $(filter ocalyn_cse,$(1)),$(LEVELS),$(1)))
	@mkdir -p $(CHECKS)/scan/$(1)
	@$(PYTHON) scripts/scan_lengths.py $(scan_lengths_$(1)) >$(CHECKS)/scan/$(1)/lengths.args
	@printf '%s\n' $(KIT_MODELS) $(scan_netlists_$(1)) \
	  scripts/scan_shift_tb.sv >$(CHECKS)/scan/$(1)/files.f
	@$(call simulate,scan_shift_tb,$(CHECKS)/scan/$(1)/files.f,$(CHECKS)/scan/$(1)/sim.log, \
	  $(SIM_DEFINES) $(SCAN_DEFINES_$(1)),$$$$(cat $(CHECKS)/scan/$(1)/lengths.args)) \
	  || { tail -30 $(CHECKS)/scan/$(1)/sim.log; exit 1; }
	@grep '^SCAN ' $(CHECKS)/scan/$(1)/sim.log
	@grep -q '^SCAN PASS' $(CHECKS)/scan/$(1)/sim.log || { echo "scan-shift: $(1) gave no verdict"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(addprefix scan-shift-,$(LEVELS))

# ------------------------------------------------------------------------------
# Flat timing across both levels
# ------------------------------------------------------------------------------
# One session for each mode and corner, since a session with several corners
# mixes their clock latencies.
FLAT_MODES   := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT         := $(CHECKS)/flat_timing

# Routed stages are read as sign-off extracts them, in the open tools, since
# the router's own extraction differs from it by several percent a net. The
# flow's extraction gave 0.04 ns less slack on the worst path of release 1.2.
flat_spef = $(if $(filter $(STAGE_$(1)),$(EXTRACTED)),$(CHECKS)/stage/$(1)/extracted_$$corner.spef,$(SPEF_$(1)))

flat-timing: $(addprefix check-stage-,$(LEVELS))
	@rm -rf $(FLAT)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  mkdir -p $(FLAT)/$${mode}_$$corner; \
	  KIT_VIEW=$(KIT)/kit.tcl MODE=$$mode CORNER=$$corner OUT=$(FLAT)/$${mode}_$$corner \
	  SDC=constraints/ocalyn_cse_$$mode.sdc \
	  TOP_NETLIST=$(NETLIST_ocalyn_cse) TOP_SPEF=$(call flat_spef,ocalyn_cse) \
	  PARTITION_NETLIST=$(NETLIST_cse_channel) PARTITION_SPEF=$(call flat_spef,cse_channel) \
	  CLOCK_TREE_BUILT=$(if $(filter $(STAGE_ocalyn_cse),$(TREE_STAGES)),1,0) \
	  WIRES="$(if $(filter placement%,$(WIRES_ocalyn_cse) $(WIRES_cse_channel)),placement estimate,extracted)" \
	  $(PLACE_ROUTE) -threads 4 -no_splash -exit scripts/flat_timing.tcl \
	  >$(FLAT)/$${mode}_$$corner/session.log 2>&1 \
	  || { tail -20 $(FLAT)/$${mode}_$$corner/session.log; exit 1; }; \
	done; done
	@echo "flat-timing: cse_channel at $(STAGE_cse_channel) ($(WIRES_cse_channel)), ocalyn_cse at $(STAGE_ocalyn_cse) ($(WIRES_ocalyn_cse))"
	@$(PYTHON) scripts/flat_summary.py $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/figures.txt))

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------
# The top's grid is drawn on TopMetal2, so a top without it has lost its grid.
TM2_OPTIONS_cse_channel :=
TM2_OPTIONS_ocalyn_cse  := --need-lines

define tm2_rules
tm2-spacing-$(1):
	@mkdir -p $(CHECKS)/tm2/$(1)
	@test -f $(FINAL_GDS_$(1)) || { echo "tm2-spacing: no final GDS of $(1)"; exit 1; }
	@$(PYTHON) scripts/tm2_spacing.py $(FINAL_GDS_$(1)) --top $(1) --report $(CHECKS)/tm2/$(1)/report.txt \
	  $(TM2_OPTIONS_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call tm2_rules,$(level))))

tm2-spacing: $(addprefix tm2-spacing-,$(LEVELS))

# ------------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ------------------------------------------------------------------------------
# At the top the chains reach u_chan0 through the top's own segment, where
# the RTL joins scan_in straight to it. The netlist's copy joins them again,
# so that the partition's pins compare equal with scan idle.
EQUIV_NETLIST_cse_channel := --remove-output scan_out
EQUIV_NETLIST_ocalyn_cse  := --remove-output scan_out --reconnect u_chan0.scan_in=scan_in

define equiv_rules
equiv-$(1): check-stage-$(1)
	@test -d $(BUILD)/synth/$(1)/stages || { echo "equiv: $(1) has no synthesis stages, run make synth-$(1)"; exit 1; }
	@set -e; folder=$$$$(readlink -f $(CHECKS))/equiv/$(1); \
	  rm -rf $$$$folder; mkdir -p $$$$folder/in; \
	  cp -r $(BUILD)/synth/$(1)/stages $$$$folder/in/stages; \
	  printf '%s\n' $(call design_files,$(1)) >$$$$folder/files.f; \
	  $(call equivalence_reference,$(1),$$$$folder/files.f,$$$$folder/in/ref.v,$(SYNTH_BLACK_BOXES_$(1)),$(SLOW_LIBERTY)); \
	  $(PYTHON) scripts/equiv_netlist.py $(NETLIST_$(1)) $$$$folder/in/net.v --top $(1) $(EQUIV_NETLIST_$(1)); \
	  $(call equivalence_job,$(1),$(SLOW_LIBERTY),$$$$folder/job.yaml); \
	  start=$$$$(date +%s); status=0; \
	  ( $(call prove,$$$$folder) ) || status=$$$$?; \
	  echo "equiv: $(1) at stage $$(STAGE_$(1)), exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  $(call equivalence_verdict,$$$$folder); \
	  exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(addprefix equiv-,$(LEVELS))

# ------------------------------------------------------------------------------
# Endpoints that each timing exception covers
# ------------------------------------------------------------------------------
# Each level alone, in each mode at the slow corner, as sign-off times them.
# The table is written to $(EXCEPTIONS)/table.rst.
EXCEPTIONS       := $(CHECKS)/exceptions
EXCEPTION_CORNER := slow_1p08V_125C

exception_spef = $(if $(filter $(STAGE_$(1)),$(EXTRACTED)),$(LAYOUT)/$(1)/$(STAGE_$(1))_$(EXCEPTION_CORNER).spef,$(SPEF_$(1)))

# $(call exception_session,LEVEL,MODE)
exception_session = mkdir -p $(EXCEPTIONS)/$(1)_$(2) && \
  KIT_VIEW=$(KIT)/kit.tcl LEVEL=$(1) MODE=$(2) CORNER=$(EXCEPTION_CORNER) SDC=constraints/$(1)_$(2).sdc \
  NETLIST=$(NETLIST_$(1)) SPEF=$(call exception_spef,$(1)) \
  BLOCK_LEFS="$(block_lefs_$(1))" BLOCK_LIBS="$(block_libs_$(1))" \
  CLOCK_TREE_BUILT=$(if $(filter $(STAGE_$(1)),$(TREE_STAGES)),1,0) OUT=$(EXCEPTIONS)/$(1)_$(2) \
  $(PLACE_ROUTE) -threads 4 -no_splash -exit scripts/exceptions.tcl \
  >$(EXCEPTIONS)/$(1)_$(2)/session.log 2>&1 \
  || { tail -20 $(EXCEPTIONS)/$(1)_$(2)/session.log; exit 1; }

exceptions: $(addprefix check-stage-,$(LEVELS))
	@rm -rf $(EXCEPTIONS)
	@$(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(call exception_session,$(level),$(mode)) && )) true
	@$(PYTHON) scripts/exceptions_table.py \
	  $(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(EXCEPTIONS)/$(level)_$(mode)/exceptions.tsv)) \
	  >$(EXCEPTIONS)/table.rst
	@echo "exceptions: cse_channel at $(STAGE_cse_channel) ($(WIRES_cse_channel)), ocalyn_cse at $(STAGE_ocalyn_cse) ($(WIRES_ocalyn_cse))"
	@cat $(EXCEPTIONS)/table.rst
