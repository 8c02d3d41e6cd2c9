# ============================================================================
# signoff.mk             Sign-off run and the project's own checks
# ============================================================================

SIGNOFF_OUT   ?= build/signoff/hawkweed_csu
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS  ?=
OWN_LOGS      ?= build/signoff/own
OWN_TABLE     ?= build/signoff/own.txt
OWN_THREADS   ?= 2
OWN_TIMEOUT   ?= 7200
OWN_SPEF      ?= $(SIGNOFF_OUT)/parasitics
OWN_ODB       ?= $(LEAN_FIX_RESULTS)/6_final.odb
OWN_SCAN      ?= build/signoff/scan
OWN_SOURCE    ?= .

OWN_CHECKS = utilization clock_tree hold fourstate check-floorplan scan

.PHONY: signoff own-checks

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The timing checks read the SPEF files of the last sign-off run. With
# OWN_SPEF=estimate they take placement parasitics and say so.
ifeq ($(OWN_SPEF),estimate)
  OWN_SS_SPEF   = estimate
  OWN_SPEF_ARGS = --estimate
else
  OWN_SS_SPEF   = $(OWN_SPEF)/ss_100C_1v60.spef
  OWN_SPEF_ARGS = --spef $(OWN_SPEF)
endif

# ----------------------------------------------------------------------------
# Commands of the own checks
# ----------------------------------------------------------------------------

OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
SESSION_ARGS   = --odb $(OWN_ODB) $(OWN_SPEF_ARGS) --threads $(OWN_THREADS) --jobs 2

own_utilization     = env CSU_RESULTS=$(RESULTS) CSU_FINAL_ODB=$(OWN_ODB) $(OPENROAD_CHECK) scripts/signoff/utilization.tcl
own_clock_tree      = env CSU_ODB=$(OWN_ODB) CSU_SPEF=$(OWN_SS_SPEF) \
                      $(OPENROAD_CHECK) scripts/signoff/clock_tree.tcl
own_hold            = python3 scripts/signoff/hold.py $(SESSION_ARGS) --logs $(OWN_LOGS)/hold
own_fourstate       = python3 $(OWN_SOURCE)/tests/fourstate/run.py
own_scan            = python3 tests/scan/run.py --odb $(OWN_ODB) --out $(OWN_SCAN)

# The placed database exists already, so place is taken as done rather than
# run again from stamps that an existing build may lack. FLOORPLAN_ODB
# names another database to check, such as an ECO's final one.
own_check-floorplan = $(MAKE) --no-print-directory -o place check-floorplan WORK=$(WORK) NUM_CORES=$(OWN_THREADS) \
                      FLOORPLAN_ODB=$(OWN_FLOORPLAN_ODB)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Every check runs, whatever the one before gave, and the target fails at the
# end if any row of the table is not PASS. Release 1.5 is judged on the final
# database of its second repair round with its own configuration and table.
# Its power and IR checks run at ss, and the power goal, defined at tt, comes
# from a run of hawkweed_csu_lean_tt.toml (row power_tt) with the power check
# and the checks that measure the other goals' figures (bench for the cycle
# counts, placement for the die area), since a goal whose figure is not
# measured fails. Release 1.4's target (signoff-mend) runs at commit
# f69784c.
LEAN_TT_SIGNOFF ?= signoff/hawkweed_csu_lean_tt.toml
LEAN_OWN_TABLE   = build/signoff/own_lean.txt
LEAN_OWN = SIGNOFF=$(LEAN_SIGNOFF) SIGNOFF_OUT=build/signoff/hawkweed_csu_lean \
           RESULTS=$(LEAN_RESULTS) \
           OWN_ODB=$(LEAN_FIX_RESULTS)/6_final.odb OWN_FLOORPLAN_ODB=$(LEAN_FIX_RESULTS)/6_final.odb \
           OWN_LOGS=build/signoff/own_lean OWN_TABLE=$(LEAN_OWN_TABLE) \
           OWN_SCAN=build/signoff/scan_lean OWN_SOURCE=$(MEND_SOURCE) \
           TT_SIGNOFF=$(LEAN_TT_SIGNOFF) TT_OUT=build/signoff/hawkweed_csu_lean_tt

.PHONY: signoff-lean
signoff: signoff-lean
	@! tail -n +6 $(LEAN_OWN_TABLE) | grep -qv '^[^ ]* *PASS '

signoff-lean:
	-@$(MAKE) --no-print-directory lean-fix
	-@$(MAKE) --no-print-directory own-checks OWN_CHECKS="run power_tt $(OWN_CHECKS)" $(LEAN_OWN)

own-checks:
	@mkdir -p $(OWN_LOGS)
	@rm -f $(OWN_LOGS)/*.row
	@for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory own/$$check; done
	@{ echo "Database    $(OWN_ODB)"; \
	   echo "Parasitics  $(OWN_SPEF)"; \
	   echo; \
	   printf '%-16s %-6s %8s  %s\n' Check Result Seconds "Last line"; \
	   printf '%-16s %-6s %8s  %s\n' ---------------- ------ -------- ---------; \
	   for check in $(OWN_CHECKS); do \
	     cat $(OWN_LOGS)/$$check.row 2>/dev/null || printf '%-16s %-6s %8s  %s\n' $$check FAIL - "no result"; \
	   done; } > $(OWN_TABLE)
	@echo; cat $(OWN_TABLE)
	@! tail -n +6 $(OWN_TABLE) | grep -qv '^[^ ]* *PASS '

# Sign-off passes only on the verdict SIGNOFF PASS, not on OPEN or PARTIAL.
# The verdict line goes on with the design's name and counts.
own/run:
	@mkdir -p $(OWN_LOGS)
	@echo "== signoff run $(SIGNOFF)"
	@start=$$(date +%s); \
	signoff run $(SIGNOFF) -D work=$(WORK) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(OWN_LOGS)/run.log 2>&1; \
	verdict=$$(tail -n 1 $(OWN_LOGS)/run.log); \
	case "$$verdict" in "SIGNOFF PASS "*) result=PASS ;; *) result=FAIL ;; esac; \
	tail -n 40 $(OWN_LOGS)/run.log; \
	printf '%-16s %-6s %8s  %s\n' signoff $$result $$(( $$(date +%s) - start )) "$$verdict" > $(OWN_LOGS)/run.row

# The power check and the goals alone, at tt. Its verdict is PARTIAL, so
# the row passes only if the verdict names nothing failed and nothing open.
TT_SIGNOFF ?= $(LEAN_TT_SIGNOFF)
TT_OUT     ?= build/signoff/hawkweed_csu_lean_tt
own/power_tt:
	@mkdir -p $(OWN_LOGS)
	@echo "== signoff run $(TT_SIGNOFF) --only bench,placement,power,goals"
	@start=$$(date +%s); \
	signoff run $(TT_SIGNOFF) --only bench,placement,power,goals -D work=$(WORK) --out $(TT_OUT) \
	  -j $(SIGNOFF_CORES) > $(OWN_LOGS)/power_tt.log 2>&1; \
	verdict=$$(tail -n 1 $(OWN_LOGS)/power_tt.log); \
	case "$$verdict" in *"failed"*|*"open:"*|*ERROR*|"") result=FAIL ;; "SIGNOFF PARTIAL "*) result=PASS ;; *) result=FAIL ;; esac; \
	tail -n 20 $(OWN_LOGS)/power_tt.log; \
	printf '%-16s %-6s %8s  %s\n' power_tt $$result $$(( $$(date +%s) - start )) "$$verdict" > $(OWN_LOGS)/power_tt.row

own/%:
	@mkdir -p $(OWN_LOGS)
	@echo "== $*"
	@start=$$(date +%s); \
	if timeout $(OWN_TIMEOUT) $(own_$*) > $(OWN_LOGS)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	grep -v -e '^OpenROAD ' -e '^Features included' -e '^This program is licensed' \
	  -e '^Components of this program' -e '^\[INFO ORD-0030\]' $(OWN_LOGS)/$*.log; \
	printf '%-16s %-6s %8s  %s\n' $* $$result $$(( $$(date +%s) - start )) "$$(tail -n 1 $(OWN_LOGS)/$*.log)" > $(OWN_LOGS)/$*.row
