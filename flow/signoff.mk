# SIGN-OFF RUN
# Included by the Makefile after every other fragment. Every step runs
# whatever the earlier ones gave, and keeps its log in build/signoff_run.
#
# The run passes only when the design is signed off: every level gives
# SIGNOFF PASS and every own check passes. A level that gives SIGNOFF OPEN,
# and an own check whose miss stands in signoff/pending under the step's
# name, are shown as open and still fail the run.
.PHONY: signoff

SIGNOFF_RUN := build/signoff_run

# The own checks read the last layout stage of each level, its ECO.
SIGNOFF_STAGES := SCAN_SLICE_STAGE=eco SCAN_TOP_STAGE=eco BIST_SLICE_STAGE=eco BIST_TOP_STAGE=eco \
    VT_SLICE_STAGE=eco VT_TOP_STAGE=eco
signoff_make = $(MAKE) --no-print-directory THREADS=$(THREADS) $(SIGNOFF_STAGES)

# STEPS
# Two lanes run side by side once the slice is built. The layout lane
# builds the top while the slice's sign-off runs, then signs off the top.
# The check lane takes the own checks, which read only the built layouts, on
# a few threads of its own. Each lane waits for what it reads.
SIGNOFF_SIDE_THREADS ?= 6
SIGNOFF_FLAGS := --release

signoff_step_ise_slice_build = $(signoff_make) gds-slice views-slice
signoff_step_ise_slice_signoff = signoff run signoff/ise_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff_step_ise_top_build = $(signoff_make) gds-top
signoff_step_ise_top_signoff = signoff run signoff/ise_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
side_make = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_SIDE_THREADS) $(SIGNOFF_STAGES)
signoff_step_floorplan = $(side_make) check-floorplan
signoff_step_scan = $(side_make) check-scan
signoff_step_netlist_selftest = $(side_make) selftest-netlist-sims
signoff_step_own_checks = $(side_make) own-checks
signoff_step_bench_netlist = $(side_make) check-bench-xsim-netlist
signoff_step_ise_slice_clock_report = $(side_make) clock-report-slice
signoff_step_ise_top_clock_report = $(side_make) clock-report-top
signoff_step_ise_slice_equivalence = $(side_make) equivalence-route-slice
signoff_step_ise_top_equivalence = $(side_make) equivalence-route-top
signoff_step_ise_top_flat_timing = $(side_make) flat-timing-top
signoff_step_handoff = $(side_make) handoff handoff-selftest

SIGNOFF_CHECK_LANE := floorplan scan netlist_selftest own_checks bench_netlist ise_slice_clock_report \
    ise_top_clock_report ise_slice_equivalence ise_top_equivalence ise_top_flat_timing handoff
SIGNOFF_STEP_COUNT := 15

# One step, as a shell command line. A step is passed only on exit 0 with no
# verdict or with SIGNOFF PASS. Its line goes to the summary, which the
# totals are counted from.
define signoff_run_step
{ echo "=== $(1)"; \
start=$$(date +%s); \
if $(signoff_step_$(1)) > $(SIGNOFF_RUN)/$(1).log 2>&1; then status=passed; else status=FAILED; fi; \
verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_RUN)/$(1).log | tail -n 1); \
case "$$status:$$verdict" in \
    passed: | "passed:SIGNOFF PASS"*) ;; \
    passed:*) status=open ;; \
    *) if grep -q '^$(1)[[:space:]]' signoff/pending; then status=open; verdict="listed in signoff/pending"; fi ;; \
esac; \
seconds=$$(($$(date +%s) - start)); \
echo "--- $(1) $$status ($$seconds s) $$verdict"; \
[ $$status = passed ] || tail -n 40 $(SIGNOFF_RUN)/$(1).log; \
printf '%-24s %-7s %7s s  %s\n' $(1) $$status $$seconds "$$verdict" >> $(SIGNOFF_RUN)/summary.txt; }
endef

# The recipe names no $(MAKE) of its own, so make -n signoff prints the
# steps and runs none of them, the sign-off command included.
signoff:
	@rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN)
	@$(call signoff_run_step,ise_slice_build); \
	( $(call signoff_run_step,ise_slice_signoff) ) & slice_lane=$$!; \
	$(call signoff_run_step,ise_top_build); \
	( $(foreach step,$(SIGNOFF_CHECK_LANE),$(call signoff_run_step,$(step));) ) & check_lane=$$!; \
	wait $$slice_lane; \
	$(call signoff_run_step,ise_top_signoff); \
	wait $$check_lane; \
	echo; cat $(SIGNOFF_RUN)/summary.txt; \
	passed=$$(awk '$$2 == "passed"' $(SIGNOFF_RUN)/summary.txt | wc -l); \
	open=$$(awk '$$2 == "open"' $(SIGNOFF_RUN)/summary.txt | wc -l); \
	failed=$$(awk '$$2 != "passed" && $$2 != "open"' $(SIGNOFF_RUN)/summary.txt | wc -l); \
	steps=$$(wc -l < $(SIGNOFF_RUN)/summary.txt); \
	echo "signoff: $$passed passed, $$open open, $$failed failed"; \
	[ $$steps = $(SIGNOFF_STEP_COUNT) ] && [ $$open = 0 ] && [ $$failed = 0 ]

# RECORD
# A release compares each level's main figures with runs/signoff.csv, and
# the sign-off command writes that record only in a run without --release.
# After a change that moves the figures, this target renews the record from
# the built layouts, and the file is committed before the release run.
.PHONY: signoff-record
SIGNOFF_RECORD_CHECKS := bench,size,placement,routing,power,timing,goals

signoff-record:
	@$(foreach level,ise_slice ise_top,\
	    signoff run signoff/$(level).toml --only $(SIGNOFF_RECORD_CHECKS) --record -j $(THREADS) \
	        --out build/signoff_record/$(level) > build/signoff_record_$(level).log 2>&1 \
	        || { tail -n 20 build/signoff_record_$(level).log; exit 1; }; \
	    tail -n 1 build/signoff_record_$(level).log;)

# DRC DRAWS
# Sign-off's deck runs on a sampled fifth of the windows. At a release the
# drc check of each level runs four times more, each with another draw and
# an output folder of its own, and the table lists each draw's windows and
# result beside the default draw of the last whole run.
.PHONY: drc-draws
DRC_SEEDS := 1 2 3 4
DRC_DRAWS := build/drc_draws
DRC_LEVELS := ise_slice ise_top

drc-draws:
	@rm -rf $(DRC_DRAWS)
	@mkdir -p $(DRC_DRAWS)
	@$(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),\
	    echo "drc draw: $(level) seed $(seed)"; \
	    signoff run signoff/$(level).toml --only drc --seed $(seed) -j $(THREADS) \
	        --out $(DRC_DRAWS)/$(level)_$(seed) > $(DRC_DRAWS)/$(level)_$(seed).log 2>&1; \
	    tail -n 1 $(DRC_DRAWS)/$(level)_$(seed).log;))
	@$(PYTHON) scripts/drc_draws.py --out $(DRC_DRAWS) \
	    $(foreach level,$(DRC_LEVELS),--draw $(level):default:build/signoff/$(level) \
	        $(foreach seed,$(DRC_SEEDS),--draw $(level):$(seed):$(DRC_DRAWS)/$(level)_$(seed)))
