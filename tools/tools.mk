# ============================================================================
# tools.mk : commands of the synthesis, layout and checking tools
# ============================================================================

SYNTHESIS     := gatesyn
PLACE_ROUTE   := laypnr
SIMULATOR     := poppy
EQUIVALENCE   := eqcheck

SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= medium

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_FOLDER,BLACK_BOXES)
synthesize = $(SYNTHESIS) tools/synth.tcl top=$(1) files=$(2) sdc=$(3) out=$(4) kit=$(KIT) \
             threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) stages=$(4)/stages \
             $(addprefix blackbox=,$(5)) >$(4)/synth.log 2>&1 \
             || { tail -20 $(4)/synth.log; exit 1; }

# The note that ends a run: cells, registers, area and slack by the estimate
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_THREADS ?= 2

# Kit cell models run without their timing, so a netlist simulates in zero
# delay from unknown flops.
# $(call simulate,TOP,FILE_LIST,LOG,DEFINES,PLUSARGS)
simulate = $(SIMULATOR) sim -f $(2) --top $(1) -nospecify --timescale 1ns/1ps --seed 1 \
           --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
           $(addprefix -D,$(4)) $(5) >$(3) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600

# The reference is the RTL as read, without the scan outputs that only the
# netlist drives.
# $(call equivalence_reference,TOP,FILE_LIST,OUT,BLACK_BOXES,LIBERTY)
equivalence_reference = $(SYNTHESIS) ref --top $(1) -f $(2) $(addprefix --lib ,$(5)) \
                        $(addprefix --blackbox ,$(4)) --remove-port scan_out \
                        --findings $(3).findings -o $(3) >$(3).log 2>&1 \
                        || { tail -20 $(3).log; exit 1; }

# An unknown value in the reference is a free input at the partition. At the
# top the scheduler's offset select reads past the end of its offsets for the
# unused N_ID_2 code 3, which the reference models as unknown, so there an
# unknown of the reference may take any value. Without it the top's proof
# ended with no answer after 377 s, and with it passed in about a minute.
EQUIV_GOLDEN_X_cse_channel := free
EQUIV_GOLDEN_X_ocalyn_cse  := dont_care

# $(call equivalence_job,TOP,LIBERTY,JOB)
comma := ,
equivalence_job = sed -e "s|@TOP@|$(1)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X_$(1))|" \
                      -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(foreach lib,$(2),'$(lib)'))|" \
                      -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                      tools/equiv.yaml >$(3)

# The checker refuses links in its paths and inputs beside the job, so it
# runs in the real folder with its inputs in in/ below. Only exit 0 passes.
# $(call prove,FOLDER)
prove = cd $(1) && $(EQUIVALENCE) --config job.yaml >run.log 2>&1

# The verdict line of a run
equivalence_verdict = grep -h 'Verdict:' $(1)/run.log
