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
SIGNOFF_STEPS := ise_slice_build ise_slice_signoff ise_top_build ise_top_signoff \
    floorplan scan netlist_selftest own_checks bench_netlist ise_slice_clock_report ise_top_clock_report \
    ise_slice_equivalence ise_top_equivalence ise_top_flat_timing handoff

signoff_step_ise_slice_build = $(signoff_make) gds-slice views-slice
signoff_step_ise_slice_signoff = signoff run signoff/ise_slice.toml -j $(THREADS) --record
signoff_step_ise_top_build = $(signoff_make) gds-top
signoff_step_ise_top_signoff = signoff run signoff/ise_top.toml -j $(THREADS) --record
signoff_step_floorplan = $(signoff_make) check-floorplan
signoff_step_scan = $(signoff_make) check-scan
signoff_step_netlist_selftest = $(signoff_make) selftest-netlist-sims
signoff_step_own_checks = $(signoff_make) own-checks
signoff_step_bench_netlist = $(signoff_make) check-bench-xsim-netlist
signoff_step_ise_slice_clock_report = $(signoff_make) clock-report-slice
signoff_step_ise_top_clock_report = $(signoff_make) clock-report-top
signoff_step_ise_slice_equivalence = $(signoff_make) equivalence-route-slice
signoff_step_ise_top_equivalence = $(signoff_make) equivalence-route-top
signoff_step_ise_top_flat_timing = $(signoff_make) flat-timing-top
signoff_step_handoff = $(signoff_make) handoff handoff-selftest

# One step, as part of the single shell command of the recipe below. A step
# is passed only on exit 0 with no verdict or with SIGNOFF PASS.
define signoff_run_step
echo "=== $(1)"; \
start=$$(date +%s); \
if $(signoff_step_$(1)) > $(SIGNOFF_RUN)/$(1).log 2>&1; then status=passed; else status=FAILED; fi; \
verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_RUN)/$(1).log | tail -n 1); \
case "$$status:$$verdict" in \
    passed: | "passed:SIGNOFF PASS"*) ;; \
    passed:*) status=open ;; \
    *) if grep -q '^$(1)[[:space:]]' signoff/pending; then status=open; verdict="listed in signoff/pending"; fi ;; \
esac; \
case $$status in \
    passed) passed=$$((passed + 1)) ;; \
    open) open=$$((open + 1)) ;; \
    *) failed=$$((failed + 1)) ;; \
esac; \
seconds=$$(($$(date +%s) - start)); \
echo "--- $(1) $$status ($$seconds s) $$verdict"; \
[ $$status = passed ] || tail -n 40 $(SIGNOFF_RUN)/$(1).log; \
printf '%-24s %-7s %7s s  %s\n' $(1) $$status $$seconds "$$verdict" >> $(SIGNOFF_RUN)/summary.txt;
endef

# The recipe names no $(MAKE) of its own, so make -n signoff prints the
# steps and runs none of them, the sign-off command included.
signoff:
	@rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN)
	@passed=0; open=0; failed=0; \
	$(foreach step,$(SIGNOFF_STEPS),$(call signoff_run_step,$(step))) \
	echo; cat $(SIGNOFF_RUN)/summary.txt; \
	echo "signoff: $$passed passed, $$open open, $$failed failed"; \
	[ $$open = 0 ] && [ $$failed = 0 ]
