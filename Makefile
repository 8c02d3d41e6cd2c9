# ============================================================================
# Makefile               Flow stages and checks of hawkweed_csu
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 8
WORK      ?= build/flow
SIGNOFF   ?= signoff/hawkweed_csu.toml

export FLOW_HOME PDK_ROOT

RESULTS = $(WORK)/results/sky130hd/hawkweed_csu/base
STAMPS  = $(WORK)/stamps
VIEWS   = $(WORK)/views

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(WORK) \
       NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place place-global cts route gds eco views early check-floorplan unit-layout power-sources clean FORCE
all: gds

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

ifdef VERILOG_FILES
  RTL = $(VERILOG_FILES)
else ifneq ($(wildcard design.json),)
  RTL = design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  RTL = $(sort $(wildcard rtl/*.sv))
endif

SYNTH_INPUTS     = $(RTL) constraints/func.sdc flow/config.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan.tcl flow/macro_row.tcl flow/macros.tcl \
                   flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     = flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/resize.tcl flow/legalize.tcl
CTS_INPUTS       = flow/cts.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/post_cts.tcl constraints/flow.sdc
ROUTE_INPUTS     = flow/route.mk flow/global_route.tcl flow/clock_balance.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its stage's inputs changes, so
# a stage runs again after an edit and never after a mere touch or checkout.
define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The kit's SRAM Liberty limits addr and wmask to a 0.04 ns slew, which stops
# repair at the slow corner, and its LEF has no antenna gate area, which
# hides antenna violations on the nets into the macros.
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name).lef $(VIEWS)/$(name)_TT_1p8V_25C.lib)

# A copy is replaced only when its content changes, so that an edit of this
# file does not restart synthesis.
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib Makefile
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef Makefile
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
gds: $(STAMPS)/gds.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sha256 $(SRAM_VIEWS)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha256 $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sha256 $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sha256 $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sha256 $(STAMPS)/cts.done
	$(ORFS) do-route
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Placement for CI
# ----------------------------------------------------------------------------

# Release 1.4's flow through wirelength-driven global placement, then
# detailed placement alone, which gives the checks on the placed design legal
# rows and connected supplies. Timing-driven placement and repair_design stay
# in make mend, because on a placement without buffers they spend most of
# their time estimating wire parasitics again after each repair (17 minutes
# in CI). The stamp of the full placement is left as it is.
place-global: mend-source
	@$(MAKE) --no-print-directory mend-place-global

.PHONY: mend-place-global
mend-place-global: $(STAMPS)/mend_floorplan.done
	$(MEND_ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(MEND_RESULTS)/3_3_place_gp.odb $(MEND_RESULTS)/3_4_place_resized.odb
	$(MEND_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# flow/eco.tcl repairs 6_final.odb of base and writes its result as the
# fill stage of the flow variant eco, which then gets its own final report,
# netlist and GDS. Its parasitics at ss and ff come from sign-off's own
# parasitics check on base, so that the round starts from the slack that
# sign-off reports. CSU_ECO_EDITS names a Tcl file of edits in place of
# timing repair.
ECO_RESULTS    = $(WORK)/results/sky130hd/hawkweed_csu/eco
ECO_PARASITICS = build/signoff/eco_parasitics
ECO_INPUTS     = flow/eco.tcl

$(eval $(call stamp,eco,$(ECO_INPUTS)))

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.sha256 $(STAMPS)/gds.done
	signoff run $(SIGNOFF) --only parasitics -D work=$(WORK) -D variant=base \
	  --out $(ECO_PARASITICS) -j $(NUM_CORES)
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	CSU_ECO_START=$(CURDIR)/$(RESULTS)/6_final.odb \
	CSU_ECO_SPEF_slow=$(CURDIR)/$(ECO_PARASITICS)/parasitics/ss_100C_1v60.spef \
	CSU_ECO_SPEF_fast=$(CURDIR)/$(ECO_PARASITICS)/parasitics/ff_n40C_1v95.spef \
	CSU_ECO_RESULT=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb \
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Peak qualification ECO of release 1.2
# ----------------------------------------------------------------------------

# The frozen RTL and scripts build release 1.1 above. The change is a patch
# (eco/qualify/qualify.patch) applied to a copy of the repository's files in
# the build folder. Its RTL is synthesized as flow variant qualify, for
# sign-off's equivalence check, and flow/qualify.tcl adds the cells of the
# change to the repair round's final database of base. The repair round
# then runs on the edited database as on base.
QUALIFY_SOURCE      = build/qualify/src
QUALIFY_DESIGN      = build/qualify/design.json
QUALIFY_PATCH       = eco/qualify/qualify.patch
QUALIFY_RESULTS     = $(WORK)/results/sky130hd/hawkweed_csu/qualify
QUALIFY_SIGNOFF    ?= signoff/hawkweed_csu_qualify.toml
QUALIFY_PARASITICS  = build/signoff/qualify_parasitics
QUALIFY_LIB         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The patched copy is made first, in a make of its own, because the RTL
# list of the later stages is read from it.
.PHONY: qualify qualify-source qualify-synth qualify-edit
qualify-source: $(QUALIFY_DESIGN)
qualify qualify-synth qualify-edit: qualify-source
	@$(MAKE) --no-print-directory $(STAMPS)/$@.done
$(STAMPS)/qualify-synth.done: $(STAMPS)/qualify_synth.done
$(STAMPS)/qualify-edit.done: $(QUALIFY_RESULTS)/6_0_edit.odb
$(STAMPS)/qualify-synth.done $(STAMPS)/qualify-edit.done:
	@touch $@

# The copy holds every tracked file but eco/ and is rewritten only when one
# of them or the patch changes.
$(eval $(call stamp,qualify_source,$(shell git ls-files)))

$(QUALIFY_DESIGN): $(STAMPS)/qualify_source.sha256
	rm -rf $(QUALIFY_SOURCE)
	mkdir -p $(QUALIFY_SOURCE)
	git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t $(QUALIFY_SOURCE)
	patch -p1 -s -d $(QUALIFY_SOURCE) < $(QUALIFY_PATCH)
	python3 scripts/qualify_design.py --source $(QUALIFY_SOURCE) --out $@

QUALIFY_RTL = $(shell test -f $(QUALIFY_DESIGN) && python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QUALIFY_DESIGN))

$(STAMPS)/qualify_synth.sha256: $(QUALIFY_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(QUALIFY_RTL) $(SYNTH_INPUTS) | sed 's| $(QUALIFY_SOURCE)/| |' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "qualify_synth: inputs changed"; fi

$(STAMPS)/qualify_synth.done: $(STAMPS)/qualify_synth.sha256 $(SRAM_VIEWS)
	$(ORFS) FLOW_VARIANT=qualify VERILOG_FILES="$(abspath $(QUALIFY_RTL))" clean_synth
	$(ORFS) FLOW_VARIANT=qualify VERILOG_FILES="$(abspath $(QUALIFY_RTL))" synth
	touch $@

QUALIFY_EDIT_INPUTS = flow/qualify.tcl flow/eco_route.tcl eco/qualify/patch.sv flow/qualify_map.tcl \
                      scripts/patch_cells.py

$(eval $(call stamp,qualify_edit,$(QUALIFY_EDIT_INPUTS)))

$(QUALIFY_RESULTS)/patch_cells.tcl: $(STAMPS)/qualify_edit.sha256
	@mkdir -p $(@D)
	CSU_PATCH=eco/qualify/patch.sv CSU_LIB=$(QUALIFY_LIB) ABC_CLOCK_PERIOD_IN_PS=12500 \
	CSU_PATCH_NETLIST=$(QUALIFY_RESULTS)/patch.v yosys -q -l $(QUALIFY_RESULTS)/patch.log -c flow/qualify_map.tcl
	python3 scripts/patch_cells.py $(QUALIFY_RESULTS)/patch.v --out $@

$(QUALIFY_RESULTS)/6_0_edit.odb: $(STAMPS)/qualify_edit.sha256 $(STAMPS)/qualify_synth.done \
    $(QUALIFY_RESULTS)/patch_cells.tcl $(ECO_RESULTS)/6_final.odb
	CSU_QUALIFY_START=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
	CSU_QUALIFY_CELLS=$(CURDIR)/$(QUALIFY_RESULTS)/patch_cells.tcl \
	CSU_QUALIFY_SYNTH=$(CURDIR)/$(QUALIFY_RESULTS)/1_2_yosys.v \
	CSU_QUALIFY_RESULT=$(CURDIR)/$@ \
	$(ORFS) FLOW_VARIANT=qualify RUN_SCRIPT=$(CURDIR)/flow/qualify.tcl RUN_LOG_NAME_STEM=6_0_qualify run

# The unchanged repair round runs twice, each time from sign-off's
# extraction of the database before it. The first round sizes and buffers
# the unsized patch cells and routes about 260 nets again in one
# incremental session, in which global routing took three of the new long
# nets across the macro row around the die (R20: guide boxes of 2.8 to
# 2.9 mm for pins 0.7 to 1.1 mm apart, 5.67 ns of slew at ss) and a
# resized path missed setup by 0.081 ns after routing. The second round
# repairs what sign-off's extraction of the first still shows, and routes
# only the nets that it changes (R21: 59 nets, none taken around). Its
# repair is flow/qualify_repair.tcl, which keeps the antenna diodes of the
# nets that it rebuilds.
QUALIFY_ROUND1_PARASITICS = build/signoff/qualify_parasitics_round1

$(eval $(call stamp,qualify_repair,flow/qualify_repair.tcl))

define qualify_round
	rm -f $(QUALIFY_RESULTS)/$(3).*
	CSU_ECO_START=$(CURDIR)/$(QUALIFY_RESULTS)/$(1).odb \
	CSU_ECO_SPEF_slow=$(CURDIR)/$(2)/parasitics/ss_100C_1v60.spef \
	CSU_ECO_SPEF_fast=$(CURDIR)/$(2)/parasitics/ff_n40C_1v95.spef \
	CSU_ECO_RESULT=$(CURDIR)/$(QUALIFY_RESULTS)/$(3).odb \
	CSU_ECO_EDITS=$(5) \
	$(ORFS) FLOW_VARIANT=qualify RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(4) run
endef

$(STAMPS)/qualify_round1.done: $(QUALIFY_RESULTS)/6_0_edit.odb $(STAMPS)/eco.sha256
	signoff run $(QUALIFY_SIGNOFF) --only parasitics -D work=$(WORK) -D stage=6_0_edit \
	  --out $(QUALIFY_PARASITICS) -j $(NUM_CORES)
	$(call qualify_round,6_0_edit,$(QUALIFY_PARASITICS),6_1_round1,6_1_eco)
	touch $@

$(STAMPS)/qualify.done: $(STAMPS)/qualify_round1.done $(STAMPS)/qualify_repair.sha256
	signoff run $(QUALIFY_SIGNOFF) --only parasitics -D work=$(WORK) -D stage=6_1_round1 \
	  --out $(QUALIFY_ROUND1_PARASITICS) -j $(NUM_CORES)
	rm -f $(QUALIFY_RESULTS)/6_final.*
	$(call qualify_round,6_1_round1,$(QUALIFY_ROUND1_PARASITICS),6_1_fill,6_2_eco,$(CURDIR)/flow/qualify_repair.tcl)
	cp $(QUALIFY_RESULTS)/6_1_fill.sdc $(QUALIFY_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=qualify do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Power recovery of release 1.3
# ----------------------------------------------------------------------------

# flow/power.tcl downsizes cells of release 1.2's final database in one
# incremental routing session. It reads sign-off's extraction and the
# workload's activity of that database, from a run of sign-off's parasitics
# and power checks of its own, so that it never waits for release 1.2's
# whole sign-off. Sign-off's extraction of the result then shows whether a
# repair round has anything to do, and the stage ends by comparing every
# trunk-rule net with release 1.2's.
POWER_RESULTS      = $(WORK)/results/sky130hd/hawkweed_csu/power
POWER_SIGNOFF     ?= signoff/hawkweed_csu_power.toml
POWER_START        = build/signoff/power_start
POWER_ROUND        = build/signoff/power_round
POWER_RULE_NETS    = build/signoff/power_rule_nets
POWER_INPUTS       = flow/power.tcl flow/power_recover.tcl flow/power_repair.tcl flow/eco_route.tcl \
                     scripts/power/rule_nets.tcl \
                     scripts/power/compare_rule_nets.py

$(eval $(call stamp,power,$(POWER_INPUTS)))

define power_round
	CSU_POWER_START=$(CURDIR)/$(1) \
	CSU_POWER_SPEF_slow=$(CURDIR)/$(2)/parasitics/ss_100C_1v60.spef \
	CSU_POWER_SPEF_fast=$(CURDIR)/$(2)/parasitics/ff_n40C_1v95.spef \
	CSU_POWER_ACTIVITY=$(CURDIR)/$(POWER_START)/activity/activity.tcl \
	CSU_POWER_MODE=$(3) CSU_POWER_RESULT=$(CURDIR)/$(4) \
	$(ORFS) FLOW_VARIANT=power RUN_SCRIPT=$(CURDIR)/flow/power.tcl RUN_LOG_NAME_STEM=$(5) run
endef

.PHONY: power
power: qualify-source
	@$(MAKE) --no-print-directory $(STAMPS)/power.done

$(STAMPS)/power_start.done: $(STAMPS)/qualify.done
	signoff run $(QUALIFY_SIGNOFF) --only parasitics,power -D work=$(WORK) \
	  --out $(POWER_START) -j $(NUM_CORES)
	touch $@

$(STAMPS)/power_recover.done: $(STAMPS)/power.sha256 $(STAMPS)/power_start.done
	@mkdir -p $(POWER_RESULTS)
	rm -f $(POWER_RESULTS)/6_*
	$(call power_round,$(QUALIFY_RESULTS)/6_final.odb,$(POWER_START),recover,$(POWER_RESULTS)/6_1_recover.odb,6_0_power)
	touch $@

$(STAMPS)/power.done: $(STAMPS)/power_recover.done
	signoff run $(POWER_SIGNOFF) --only parasitics -D work=$(WORK) -D stage=6_1_recover \
	  --out $(POWER_ROUND) -j $(NUM_CORES)
	rm -f $(POWER_RESULTS)/6_1_fill.* $(POWER_RESULTS)/6_final.*
	$(call power_round,$(POWER_RESULTS)/6_1_recover.odb,$(POWER_ROUND),repair,$(POWER_RESULTS)/6_1_fill.odb,6_1_power_repair)
	python3 scripts/power/compare_rule_nets.py --work $(POWER_RULE_NETS) \
	  $(QUALIFY_RESULTS)/6_final.odb $(POWER_RESULTS)/6_1_fill.odb
	cp $(POWER_RESULTS)/6_1_fill.sdc $(POWER_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=power do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Function mends of release 1.4
# ----------------------------------------------------------------------------

# Release 1.4 is release 1.2's function with the mends of eco/mend/mend.patch,
# applied after release 1.2's patch to a copy of the repository's files. It is
# a new run of the released flow scripts as flow variant mend, with the
# placement density of flow/mend.mk, and
# the released repair round (flow/eco.tcl) then runs on sign-off's extraction
# of the routed database as flow variant mend_eco.
MEND_SOURCE      = build/mend/src
MEND_DESIGN      = build/mend/design.json
MEND_PATCH       = eco/mend/mend.patch
MEND_RESULTS     = $(WORK)/results/sky130hd/hawkweed_csu/mend
MEND_ECO_RESULTS = $(WORK)/results/sky130hd/hawkweed_csu/mend_eco
MEND_SIGNOFF    ?= signoff/hawkweed_csu_mend.toml
MEND_PARASITICS  = build/signoff/mend_parasitics

.PHONY: mend mend-source mend-synth mend-place mend-route
mend-source: $(MEND_DESIGN)
mend mend-synth mend-place mend-route: mend-source
	@$(MAKE) --no-print-directory $(STAMPS)/$(subst -,_,$@).done

$(eval $(call stamp,mend_source,$(shell git ls-files)))

$(MEND_DESIGN): $(STAMPS)/mend_source.sha256
	rm -rf $(MEND_SOURCE)
	mkdir -p $(MEND_SOURCE)
	git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t $(MEND_SOURCE)
	patch -p1 -s -d $(MEND_SOURCE) < $(QUALIFY_PATCH)
	patch -p1 -s -d $(MEND_SOURCE) < $(MEND_PATCH)
	python3 scripts/qualify_design.py --source $(MEND_SOURCE) --out $@

MEND_RTL = $(shell test -f $(MEND_DESIGN) && python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MEND_DESIGN))

include flow/mend.mk

MEND_ORFS = $(ORFS) FLOW_VARIANT=mend VERILOG_FILES="$(abspath $(MEND_RTL))" \
            PLACE_DENSITY=$(MEND_PLACE_DENSITY) \
            DIE_AREA="$(MEND_DIE_AREA)" CORE_AREA="$(MEND_CORE_AREA)" \
            PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/mend_global_route.tcl

# Synthesis depends on the content of the patched RTL alone, so a change to
# the tests of the patch leaves the layout as it is.
$(STAMPS)/mend_synth.sha256: $(MEND_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(MEND_RTL) $(SYNTH_INPUTS) | sed 's| $(MEND_SOURCE)/| |' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "mend_synth: inputs changed"; fi

$(eval $(call stamp,mend_floorplan,$(FLOORPLAN_INPUTS) flow/mend.mk))
$(eval $(call stamp,mend_place,$(PLACE_INPUTS) flow/mend.mk))
$(eval $(call stamp,mend_cts,$(CTS_INPUTS)))
$(eval $(call stamp,mend_route,$(ROUTE_INPUTS) flow/mend_global_route.tcl))

$(STAMPS)/mend_synth.done: $(STAMPS)/mend_synth.sha256 $(SRAM_VIEWS)
	$(MEND_ORFS) clean_synth
	$(MEND_ORFS) synth
	touch $@

$(STAMPS)/mend_floorplan.done: $(STAMPS)/mend_floorplan.sha256 $(STAMPS)/mend_synth.done
	$(MEND_ORFS) do-floorplan
	touch $@

$(STAMPS)/mend_place.done: $(STAMPS)/mend_place.sha256 $(STAMPS)/mend_floorplan.done
	$(MEND_ORFS) do-place
	touch $@

$(STAMPS)/mend_cts.done: $(STAMPS)/mend_cts.sha256 $(STAMPS)/mend_place.done
	$(MEND_ORFS) do-cts
	touch $@

$(STAMPS)/mend_route.done: $(STAMPS)/mend_route.sha256 $(STAMPS)/mend_cts.done
	$(MEND_ORFS) do-route
	$(MEND_ORFS) do-finish
	touch $@

$(STAMPS)/mend.done: $(STAMPS)/mend_route.done $(STAMPS)/eco.sha256
	signoff run $(MEND_SIGNOFF) --only parasitics -D work=$(WORK) -D variant=mend \
	  --out $(MEND_PARASITICS) -j $(NUM_CORES)
	@mkdir -p $(MEND_ECO_RESULTS)
	rm -f $(MEND_ECO_RESULTS)/6_*
	CSU_ECO_MACRO_ANTENNA=1 \
	CSU_ECO_START=$(CURDIR)/$(MEND_RESULTS)/6_final.odb \
	CSU_ECO_SPEF_slow=$(CURDIR)/$(MEND_PARASITICS)/parasitics/ss_100C_1v60.spef \
	CSU_ECO_SPEF_fast=$(CURDIR)/$(MEND_PARASITICS)/parasitics/ff_n40C_1v95.spef \
	CSU_ECO_RESULT=$(CURDIR)/$(MEND_ECO_RESULTS)/6_1_fill.odb \
	$(MEND_ORFS) FLOW_VARIANT=mend_eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(MEND_ECO_RESULTS)/6_1_fill.sdc $(MEND_ECO_RESULTS)/6_final.sdc
	$(MEND_ORFS) FLOW_VARIANT=mend_eco do-6_report do-gds
	touch $@

# A second repair round (variant mend_fix) on the first round's final
# database and sign-off's extraction of it, with the edits of
# flow/mend_fix.tcl in place of the round's own repair: buffers on an
# output port over the slew limit and clk_core's skew at ss. Release 1.4 is
# the result of this round.
MEND_FIX_RESULTS    = $(WORK)/results/sky130hd/hawkweed_csu/mend_fix
MEND_ECO_PARASITICS = build/signoff/mend_eco_parasitics

.PHONY: mend-fix
mend-fix: mend-source
	@$(MAKE) --no-print-directory $(STAMPS)/mend_fix.done

$(eval $(call stamp,mend_fix,flow/mend_fix.tcl))

$(STAMPS)/mend_fix.done: $(STAMPS)/mend.done $(STAMPS)/mend_fix.sha256 $(STAMPS)/eco.sha256
	signoff run $(MEND_SIGNOFF) --only parasitics -D work=$(WORK) -D variant=mend_eco \
	  --out $(MEND_ECO_PARASITICS) -j $(NUM_CORES)
	@mkdir -p $(MEND_FIX_RESULTS)
	rm -f $(MEND_FIX_RESULTS)/6_*
	CSU_ECO_EDITS=$(CURDIR)/flow/mend_fix.tcl \
	CSU_ECO_START=$(CURDIR)/$(MEND_ECO_RESULTS)/6_final.odb \
	CSU_ECO_SPEF_slow=$(CURDIR)/$(MEND_ECO_PARASITICS)/parasitics/ss_100C_1v60.spef \
	CSU_ECO_SPEF_fast=$(CURDIR)/$(MEND_ECO_PARASITICS)/parasitics/ff_n40C_1v95.spef \
	CSU_ECO_RESULT=$(CURDIR)/$(MEND_FIX_RESULTS)/6_1_fill.odb \
	$(MEND_ORFS) FLOW_VARIANT=mend_fix RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(MEND_FIX_RESULTS)/6_1_fill.sdc $(MEND_FIX_RESULTS)/6_final.sdc
	$(MEND_ORFS) FLOW_VARIANT=mend_fix do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Release 2.0: release 1.2's function with a clock structure for power
# ----------------------------------------------------------------------------

# Flow variant release2 (flow/release2/config.mk): release 1.2's synthesized
# netlist (the qualify variant's synthesis of the patched RTL), the released
# floorplan with release 1.2's outline and pins read from its final
# database, the released placement, and a clock stage, balance and
# global-routing hook of its own. The released scripts are read unchanged,
# so releases 1.1 to 1.3 keep their stamps. Release 1.2's final database is
# a prerequisite: its outline and pins are copied, and the sign-off's frozen
# check compares with it.
RELEASE2_RESULTS   = $(WORK)/results/sky130hd/hawkweed_csu/release2
RELEASE2_FLOORPLAN = $(RELEASE2_RESULTS)/frozen_floorplan.tcl
RELEASE2_DIR       = flow/release2

RELEASE2_ORFS = CSU_FROZEN_FLOORPLAN=$(CURDIR)/$(RELEASE2_FLOORPLAN) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(RELEASE2_DIR)/config.mk \
  WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=release2 \
  VERILOG_FILES="$(abspath $(QUALIFY_RTL))"

RELEASE2_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS) flow/config.mk $(RELEASE2_DIR)/config.mk \
                            $(RELEASE2_DIR)/outline.tcl $(RELEASE2_DIR)/floorplan.tcl
RELEASE2_PLACE_INPUTS     = $(PLACE_INPUTS) $(RELEASE2_DIR)/place_stitch.tcl
RELEASE2_CTS_INPUTS       = flow/cts.mk $(RELEASE2_DIR)/cts.mk $(RELEASE2_DIR)/clock_tree.tcl \
                            flow/clock_balance.tcl $(RELEASE2_DIR)/clock_balance.tcl \
                            $(RELEASE2_DIR)/post_cts.tcl constraints/flow.sdc
RELEASE2_GRT_INPUTS       = flow/route.mk flow/global_route.tcl $(RELEASE2_DIR)/global_route.tcl

$(eval $(call stamp,release2_place,$(RELEASE2_PLACE_INPUTS)))
$(eval $(call stamp,release2_cts,$(RELEASE2_CTS_INPUTS)))
$(eval $(call stamp,release2_grt,$(RELEASE2_GRT_INPUTS)))

.PHONY: release2 release2-floorplan release2-place release2-cts release2-grt
release2-floorplan release2-place release2-cts release2-grt: qualify-source
	@$(MAKE) --no-print-directory $(STAMPS)/$(subst -,_,$@).done

# Release 1.2's outline and pins, rewritten only when they change
$(RELEASE2_FLOORPLAN): $(STAMPS)/qualify.done scripts/release2/floorplan_dump.tcl
	@mkdir -p $(@D)
	CSU_ODB=$(QUALIFY_RESULTS)/6_final.odb CSU_OUT=$@.dump \
	  openroad -no_init -no_splash -exit -threads 1 scripts/release2/floorplan_dump.tcl
	cmp -s $@.dump $@ && rm $@.dump || mv $@.dump $@

# The floorplan's stamp holds the copied outline and pins too, so it is made
# after them.
$(STAMPS)/release2_floorplan.sha256: $(RELEASE2_FLOORPLAN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(RELEASE2_FLOORPLAN_INPUTS) $< | sed 's| $(RELEASE2_RESULTS)/| |' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "release2_floorplan: inputs changed"; fi

# Synthesis is release 1.2's: the qualify variant's netlist of the patched
# RTL with the released settings.
$(STAMPS)/release2_synth.done: $(STAMPS)/qualify_synth.done
	@mkdir -p $(RELEASE2_RESULTS)
	cp $(QUALIFY_RESULTS)/1_synth.odb $(QUALIFY_RESULTS)/1_synth.sdc $(QUALIFY_RESULTS)/1_2_yosys.v \
	   $(QUALIFY_RESULTS)/1_2_yosys.sdc $(RELEASE2_RESULTS)/
	touch $@

$(STAMPS)/release2_floorplan.done: $(STAMPS)/release2_floorplan.sha256 $(STAMPS)/release2_synth.done
	$(RELEASE2_ORFS) do-floorplan
	touch $@

# Placement as released, without place_pins: the pins stand where release
# 1.2 has them since the floorplan.
$(STAMPS)/release2_place.done: $(STAMPS)/release2_place.sha256 $(STAMPS)/release2_floorplan.done
	$(RELEASE2_ORFS) do-3_1_place_gp_skip_io
	cp $(RELEASE2_RESULTS)/3_1_place_gp_skip_io.odb $(RELEASE2_RESULTS)/3_2_place_iop.odb
	$(RELEASE2_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/release2_cts.done: $(STAMPS)/release2_cts.sha256 $(STAMPS)/release2_place.done
	$(RELEASE2_ORFS) do-cts
	touch $@

# Global routing ends a trial (doc/releases.rst, section 9), which
# scripts/release2/trial.py judges.
$(STAMPS)/release2_grt.done: $(STAMPS)/release2_grt.sha256 $(STAMPS)/release2_cts.done
	$(RELEASE2_ORFS) do-5_1_grt
	touch $@

RELEASE2_TRIAL = build/signoff/release2_trial
.PHONY: release2-trial
release2-trial: release2-grt
	python3 scripts/release2/trial.py --odb $(RELEASE2_RESULTS)/5_1_grt.odb --out $(RELEASE2_TRIAL)

$(STAMPS)/release2_route.done: $(STAMPS)/release2_grt.done
	$(RELEASE2_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The released repair round (flow/eco.tcl, unchanged) on sign-off's
# extraction of the routed database, then the final report and GDS.
RELEASE2_SIGNOFF    ?= signoff/hawkweed_csu_release2.toml
RELEASE2_PARASITICS  = build/signoff/release2_parasitics

.PHONY: release2-route
release2-route: qualify-source
	@$(MAKE) --no-print-directory $(STAMPS)/release2_route.done
release2: qualify-source
	@$(MAKE) --no-print-directory $(STAMPS)/release2.done

# The routing step runs without antenna repair (flow/release2/config.mk);
# after the repair round, flow/release2/antenna.tcl mends the antennas with
# the trunk-rule nets held.
$(eval $(call stamp,release2_antenna,$(RELEASE2_DIR)/antenna.tcl))

$(STAMPS)/release2.done: $(STAMPS)/release2_route.done $(STAMPS)/eco.sha256 $(STAMPS)/release2_antenna.sha256
	signoff run $(RELEASE2_SIGNOFF) --only parasitics -D work=$(WORK) -D stage=5_route \
	  --out $(RELEASE2_PARASITICS) -j $(NUM_CORES)
	rm -f $(RELEASE2_RESULTS)/6_*
	CSU_ECO_START=$(CURDIR)/$(RELEASE2_RESULTS)/5_route.odb \
	CSU_ECO_SPEF_slow=$(CURDIR)/$(RELEASE2_PARASITICS)/parasitics/ss_100C_1v60.spef \
	CSU_ECO_SPEF_fast=$(CURDIR)/$(RELEASE2_PARASITICS)/parasitics/ff_n40C_1v95.spef \
	CSU_ECO_RESULT=$(CURDIR)/$(RELEASE2_RESULTS)/6_1_eco.odb \
	$(RELEASE2_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	CSU_ECO_START=$(CURDIR)/$(RELEASE2_RESULTS)/6_1_eco.odb \
	CSU_ECO_RESULT=$(CURDIR)/$(RELEASE2_RESULTS)/6_1_fill.odb \
	$(RELEASE2_ORFS) RUN_SCRIPT=$(CURDIR)/$(RELEASE2_DIR)/antenna.tcl RUN_LOG_NAME_STEM=6_0_antenna run
	cp $(RELEASE2_RESULTS)/6_1_fill.sdc $(RELEASE2_RESULTS)/6_final.sdc
	$(RELEASE2_ORFS) do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb

check-floorplan: place
	CSU_RESULTS=$(RESULTS) $(if $(FLOORPLAN_ODB),CSU_ODB=$(FLOORPLAN_ODB)) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Unit positions, long paths and band crossings of a routed database
UNIT_ODB ?= $(RESULTS)/6_final.odb
unit-layout:
	CSU_ODB=$(UNIT_ODB) openroad -no_init -exit -threads 1 scripts/unit_layout.tcl

power-sources: floorplan
	CSU_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -exit flow/power_sources.tcl

clean:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Sign-off run and the project's own checks
# ----------------------------------------------------------------------------

include signoff.mk

# ----------------------------------------------------------------------------
# Four-state reset simulation, scan shift simulation and masking proofs
# ----------------------------------------------------------------------------

.PHONY: fourstate scan formal
fourstate:
	python3 tests/fourstate/run.py

scan:
	python3 tests/scan/run.py --odb $(RESULTS)/6_final.odb

formal:
	python3 tests/formal/run.py

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The final database of release 1.3: the power stage on release 1.2.
# FINAL_RESULTS=$(QUALIFY_RESULTS) with
# VIEWS_SIGNOFF=build/signoff/hawkweed_csu_qualify gives release 1.2's
# views, and FINAL_RESULTS=$(ECO_RESULTS) with
# VIEWS_SIGNOFF=build/signoff/hawkweed_csu release 1.1's.
FINAL_RESULTS ?= $(POWER_RESULTS)

FINAL_ODB     = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS     = $(FINAL_RESULTS)/6_final.gds
HANDOFF       = build/handoff
HANDOFF_WORK  = build/handoff_work
VIEWS_SIGNOFF ?= build/signoff/hawkweed_csu_power
VIEWS_JOBS    ?= 3
VIEW_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    = func shift

VIEW_SPEF  = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/spef/hawkweed_csu.$(corner).spef)
VIEW_LIBS  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/lib/hawkweed_csu_$(mode)_$(corner).lib))
VIEW_SDC   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/sdc/hawkweed_csu_$(mode)_$(corner).sdc))
VIEW_PORTS = $(patsubst $(HANDOFF)/sdc/%.sdc,$(HANDOFF_WORK)/sdc/%.ports,$(VIEW_SDC))
VIEW_FILES = $(HANDOFF)/gds/hawkweed_csu.gds $(HANDOFF)/lef/hawkweed_csu.lef \
             $(HANDOFF)/verilog/hawkweed_csu.v $(HANDOFF)/verilog/hawkweed_csu.pg.v \
             $(VIEW_SPEF) $(VIEW_LIBS) $(VIEW_SDC)

OPENROAD_VIEW = openroad -no_init -no_splash -exit -threads 1

.PHONY: view-files view-sdc view-sdc-selftest
views:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) view-files
	python3 scripts/views/readback.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	  --database $(FINAL_ODB) --signoff $(VIEWS_SIGNOFF) --jobs $(VIEWS_JOBS)

view-files: $(VIEW_FILES) $(VIEW_PORTS)

# The views are made from the final database as it stands and never start
# a flow stage, so the database must exist.
$(FINAL_ODB) $(FINAL_GDS):
	@echo "views: $@ is missing; build the final database first (make gds, or make eco)"
	@exit 1

$(HANDOFF_WORK)/database.sha256: $(FINAL_ODB)
	@mkdir -p $(@D)
	sha256sum $< | cut -d' ' -f1 > $@

# GDS, merged with the SRAM and cell layouts by the flow
$(HANDOFF)/gds/hawkweed_csu.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(HANDOFF)/lef/hawkweed_csu.lef $(HANDOFF)/verilog/hawkweed_csu.v $(HANDOFF)/verilog/hawkweed_csu.pg.v &: \
    $(FINAL_ODB) scripts/views/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	CSU_ODB=$(FINAL_ODB) CSU_HANDOFF=$(HANDOFF) $(OPENROAD_VIEW) scripts/views/abstract.tcl \
	  > $(HANDOFF_WORK)/logs/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/abstract.log; exit 1; }

# Sign-off's SPEF of each corner, taken only when sign-off's report names
# the hash of the final database among its inputs.
$(HANDOFF)/spef/hawkweed_csu.%.spef: $(HANDOFF_WORK)/database.sha256
	@grep -q "\"$$(cat $<)\"" $(VIEWS_SIGNOFF)/report.json || \
	  { echo "views: $(VIEWS_SIGNOFF)/report.json does not list $(FINAL_ODB) as it is now; run the sign-off on it first"; exit 1; }
	@mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# Stand-alone constraints of one mode at one corner, each in a session of
# its own. The released constraints place every port delay against a
# register clock pin, whose latency differs by corner, and the session
# writes each delay as a plain number with that latency included. It also
# writes the slack through each port, which the read-back compares with.
define standalone_sdc
$(HANDOFF)/sdc/hawkweed_csu_$(1)_$(2).sdc $(HANDOFF_WORK)/sdc/hawkweed_csu_$(1)_$(2).ports &: \
    $(FINAL_ODB) $(HANDOFF_WORK)/database.sha256 \
    $(HANDOFF)/spef/hawkweed_csu.$(2).spef constraints/$(1).sdc scripts/views/standalone_sdc.tcl \
    scripts/signoff/session.tcl
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/logs
	CSU_ODB=$(FINAL_ODB) CSU_CORNER=$(2) CSU_SPEF=$(HANDOFF)/spef/hawkweed_csu.$(2).spef \
	CSU_SDC=constraints/$(1).sdc CSU_MODE=$(1) CSU_OUT=$(HANDOFF)/sdc/hawkweed_csu_$(1)_$(2).sdc CSU_WORK=$(HANDOFF_WORK)/sdc \
	CSU_HASH=$$$$(cat $(HANDOFF_WORK)/database.sha256) \
	  $(OPENROAD_VIEW) scripts/views/standalone_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$(1)_$(2).log; rm -f $(HANDOFF)/sdc/hawkweed_csu_$(1)_$(2).sdc; exit 1; }
	python3 scripts/views/readback_sdc.py --lint $(HANDOFF)/sdc/hawkweed_csu_$(1)_$(2).sdc --source constraints/$(1).sdc || \
	  { rm -f $(HANDOFF)/sdc/hawkweed_csu_$(1)_$(2).sdc; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc,$(mode),$(corner)))))

# The constraints alone, timed on the netlist against sign-off's figures,
# and the same comparison on a mutated copy, which must fail
view-sdc: $(VIEW_SDC) $(VIEW_PORTS)
	python3 scripts/views/readback_sdc.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	  --signoff $(VIEWS_SIGNOFF) --jobs $(VIEWS_JOBS)

view-sdc-selftest: $(VIEW_SDC) $(VIEW_PORTS)
	python3 scripts/views/readback_sdc.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	  --signoff $(VIEWS_SIGNOFF) --jobs $(VIEWS_JOBS) --selftest

# The model's constraints drop the driving cell at the clock ports, which
# the model writer would otherwise count into every arc of that clock.
$(HANDOFF_WORK)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || \
	  { echo "views: $< has no single set_driving_cell line on [all_inputs]"; rm -f $@; exit 1; }

# Liberty of one mode at one corner, each in a session of its own, because
# with several corners loaded the fast model takes the slow delays.
define timing_model
$(HANDOFF)/lib/hawkweed_csu_$(1)_$(2).lib: $(FINAL_ODB) $(HANDOFF)/spef/hawkweed_csu.$(2).spef \
    $(HANDOFF_WORK)/$(1)_model.sdc scripts/views/timing_model.tcl scripts/signoff/session.tcl
	@mkdir -p $(HANDOFF)/lib $(HANDOFF_WORK)/logs
	CSU_ODB=$(FINAL_ODB) CSU_CORNER=$(2) CSU_SPEF=$(HANDOFF)/spef/hawkweed_csu.$(2).spef \
	CSU_SDC=$(HANDOFF_WORK)/$(1)_model.sdc CSU_MODE=$(1) CSU_LIB=$$@ \
	  $(OPENROAD_VIEW) scripts/views/timing_model.tcl > $(HANDOFF_WORK)/logs/model_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/logs/model_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# Tables of doc/integration.rst, written from the final database and from
# sign-off's timing of it, and committed with the document.
.PHONY: pin-table clock-table driver-table
pin-table: $(HANDOFF_WORK)/database.sha256
	CSU_ODB=$(FINAL_ODB) CSU_HASH=$$(cat $<) CSU_OUT=doc/integration_pins.rst \
	  $(OPENROAD_VIEW) scripts/views/pin_table.tcl

clock-table:
	python3 scripts/views/clock_table.py --timing $(VIEWS_SIGNOFF)/timing \
	  --source $(FINAL_ODB) --out doc/integration_clocks.rst

# Input-pin loads and the delay of the constraints' driving cell in the
# models' input arcs, from a second func model at ss without the driver
DRIVER_CORNER = ss_100C_1v60
driver-table: $(HANDOFF)/lib/hawkweed_csu_func_$(DRIVER_CORNER).lib $(HANDOFF)/spef/hawkweed_csu.$(DRIVER_CORNER).spef
	python3 scripts/views/driver_table.py --odb $(FINAL_ODB) --spef $(HANDOFF)/spef/hawkweed_csu.$(DRIVER_CORNER).spef \
	  --sdc constraints/func.sdc --mode func --corner $(DRIVER_CORNER) --model $< \
	  --work $(HANDOFF_WORK)/driver --out doc/integration_drivers.rst
