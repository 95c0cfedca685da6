# ============================================================================
# Makefile : kit view, synthesis, layout and sign-off of Ocalyn-CSE
# ============================================================================

LEVELS      := cse_channel ocalyn_cse
BUILD       := build

KIT         := $(BUILD)/kit
SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: all kit check-kit check check-levels check-flow check-model flow-results signoff signoff-levels drc-extra clean \
        $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
        $(addprefix function-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) \
        $(addprefix drc-extra-,$(LEVELS))

all: $(addprefix synth-,$(LEVELS))

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit view
# ----------------------------------------------------------------------------

CELL_LISTS := dont_use_cells delay_cells clock_cells

kit: $(KIT)/kit.tcl

$(KIT)/kit.tcl: flow/kitview.tcl
	tclsh flow/kitview.tcl $(KIT)

# The committed cell lists must equal those of the installed kit.
check-kit: $(KIT)/kit.tcl
	@for list in $(CELL_LISTS); do \
	    diff -u flow/cells/$$list.txt $(KIT)/$$list.txt || exit 1; \
	done
	@echo "cell lists match the kit"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_BLACK_BOXES_cse_channel :=
SYNTH_BLACK_BOXES_ocalyn_cse  := cse_channel

define synthesis_rules
synth-$(1): $(BUILD)/synth/$(1)/synth.v

$(BUILD)/synth/$(1)/synth.v: designs/$(1).json constraints/$(1)_func.sdc tools/synth.tcl $(KIT)/kit.tcl \
                             $(call design_files,$(1))
	@mkdir -p $$(@D)
	printf '%s\n' $(call design_files,$(1)) >$$(@D)/files.f
	$$(call synthesize,$(1),$$(@D)/files.f,constraints/$(1)_func.sdc,$$(@D),$$(SYNTH_BLACK_BOXES_$(1)))
	tclsh flow/cell_counts.tcl $$@ 1 >$$(@D)/cell_counts.txt
	@$$(call synthesis_summary,$$(@D))
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Placement, clock tree, routing and views of each level, which name
# PLACED_DEF_<level>, FINAL_DEF_<level> and FINAL_GDS_<level>
include flow/layout.mk

# The project's own checks: four-state run, scan shift, flat timing,
# TopMetal2 spacing and equivalence
include scripts/checks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FUNCTION_JOBS_cse_channel := 2
FUNCTION_JOBS_ocalyn_cse  := 5

define signoff_rules
function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS_$(1)) \
	  --out $(SIGNOFF_OUT)/$(1).function

early-$(1): $(BUILD)/synth/$(1)/synth.v $$(PLACED_DEF_$(1))
	signoff run signoff/$(1).toml --early $$(PLACED_DEF_$(1)) --out $(SIGNOFF_OUT)/$(1).early

signoff-$(1): $$(FINAL_DEF_$(1)) $$(FINAL_GDS_$(1))
	@test -n "$$(FINAL_GDS_$(1))" || { echo "no final layout is named for $(1)"; exit 1; }
	signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1)

drc-extra-$(1): $$(FINAL_DEF_$(1)) $$(FINAL_GDS_$(1))
	@test "$$$$($$(call config_body,signoff/$(1).toml))" = "$$$$($$(call config_body,signoff/$(1)_extra.toml))" \
	  || { echo "signoff/$(1)_extra.toml differs from signoff/$(1).toml in more than its extra rules"; exit 1; }
	signoff run signoff/$(1)_extra.toml --only drc -j 4 --out $(SIGNOFF_OUT)/$(1).drc_extra
endef
# The kit's extra DRC rules run from a copy of each configuration, because
# an included file's setting cannot be changed. The copy must equal its
# level's but for the banner and the block that sets the extra rules.
config_body = sed -e '1,3d' -e "/^\# The kit's extra rules/,/^$$/d" $(1) | cksum

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The top is timed at every corner through the partition's views.
early-ocalyn_cse signoff-ocalyn_cse: $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/cse_channel_$(corner).lib)

# The partition signs off first, as the top's check of levels reads its run.
# The kit's extra DRC rules, the project's own checks and the wire and stage
# margin report follow.
signoff-levels: check-kit
	$(MAKE) signoff-cse_channel
	$(MAKE) signoff-ocalyn_cse
	$(MAKE) drc-extra
	$(MAKE) checks
	$(MAKE) rc-report
	$(MAKE) clock-report

# Both levels side by side. The top's check takes each partition as a
# checked block only when it finds the partition's own full sign-off run,
# with DRC and LVS passed on the same GDS, under the build folder, which
# signoff-levels runs first. Without that run the top checks the partitions
# flat, which took 1.7 hours.
drc-extra:
	$(MAKE) -j 2 drc-extra-cse_channel drc-extra-ocalyn_cse

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The benches, coverage and mutants of both levels run beside the flow, since
# the top's mutants take most of the time. Their threads (two and five)
# and the flow's eight fill the machine's fifteen cores.
check-levels: check-kit check-model
	$(MAKE) -j 3 $(addprefix function-,$(LEVELS)) check-flow

# The reference model's unit tests, which also find bench cases that the
# model no longer writes
check-model:
	python3 model/test_model.py

check-flow:
	$(MAKE) $(addprefix synth-,$(LEVELS))
	$(MAKE) layout
	$(MAKE) $(addprefix early-,$(LEVELS))
	$(MAKE) floorplan-check
	$(MAKE) flow-results
	$(MAKE) equiv

# The flow's final slack, router and antenna figures, misses only where
# signoff/pending lists them
flow-results: layout
	python3 scripts/flow_results.py signoff/pending \
	    $(foreach level,$(LEVELS),$(LAYOUT)/$(level)/reports/final_summary.txt)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

signoff: signoff-levels
check: check-levels
handoff: handoff-levels

# Earlier releases, built from their commits under the build folder
include flow/eco.mk

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/signoff $(BUILD)/release
