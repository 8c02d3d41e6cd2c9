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

.PHONY: all synth floorplan place place-global cts route gds views early check-floorplan unit-layout power-sources clean FORCE
all: lean-fix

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

# The flow of releases 1.4 and 1.5 through wirelength-driven global
# placement, then detailed placement alone, which gives the checks on the
# placed design legal rows and connected supplies. Timing-driven placement
# and repair_design stay in make mend-place, because on a placement without
# buffers they spend most of their time estimating wire parasitics again
# after each repair (17 minutes in CI). The stamp of the full placement is
# left as it is.
place-global: mend-source
	@$(MAKE) --no-print-directory mend-place-global

.PHONY: mend-place-global
mend-place-global: $(STAMPS)/mend_floorplan.done
	$(MEND_ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(MEND_RESULTS)/3_3_place_gp.odb $(MEND_RESULTS)/3_4_place_resized.odb
	$(MEND_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# flow/eco.tcl is the repair round on a routed database: timing, slew and
# antenna repair with the clock trees held, then incremental routing and
# fill. It runs on sign-off's extraction of its start database, so that the
# round starts from the slack that sign-off reports. CSU_ECO_EDITS names a
# Tcl file of edits in place of timing repair.
ECO_INPUTS = flow/eco.tcl

$(eval $(call stamp,eco,$(ECO_INPUTS)))

# ----------------------------------------------------------------------------
# Release 1.4's function, synthesis and placement
# ----------------------------------------------------------------------------

# Release 1.4 is the frozen RTL with two patches, applied in order to a copy
# of the repository's files: release 1.2's peak qualification
# (eco/qualify/qualify.patch) and release 1.4's mends (eco/mend/mend.patch).
# Its synthesis, floorplan and placement are a run of the released flow
# scripts as flow variant mend, with the outline and placement density of
# flow/mend.mk; release 1.5 builds on from there. Release 1.4's own clock
# stage, routing and repair rounds (variants mend, mend_eco and mend_fix)
# run at commit f69784c.
MEND_SOURCE      = build/mend/src
MEND_DESIGN      = build/mend/design.json
QUALIFY_PATCH    = eco/qualify/qualify.patch
MEND_PATCH       = eco/mend/mend.patch
MEND_RESULTS     = $(WORK)/results/sky130hd/hawkweed_csu/mend

.PHONY: mend-source mend-synth mend-place
mend-source: $(MEND_DESIGN)
mend-synth mend-place: mend-source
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

# A repair round: flow/eco.tcl on the final database of flow variant $(2)
# (folder $(3)) and on sign-off's extraction of it by configuration $(1)
# (folder $(4)), with the settings $(7), as flow variant $(5) (folder $(6))
# of the ORFS command $(8), whose report and GDS end the round.
define repair_round
signoff run $(1) --only parasitics -D work=$(WORK) -D variant=$(2) \
  --out $(4) -j $(NUM_CORES)
@mkdir -p $(6)
rm -f $(6)/6_*
$(7) \
CSU_ECO_START=$(CURDIR)/$(3)/6_final.odb \
CSU_ECO_SPEF_slow=$(CURDIR)/$(4)/parasitics/ss_100C_1v60.spef \
CSU_ECO_SPEF_fast=$(CURDIR)/$(4)/parasitics/ff_n40C_1v95.spef \
CSU_ECO_RESULT=$(CURDIR)/$(6)/6_1_fill.odb \
$(8) FLOW_VARIANT=$(5) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
cp $(6)/6_1_fill.sdc $(6)/6_final.sdc
$(8) FLOW_VARIANT=$(5) do-6_report do-gds
endef

# ----------------------------------------------------------------------------
# Release 1.5
# ----------------------------------------------------------------------------

# Release 1.5 is release 1.4's function (the same patched source) in a new
# layout with release 2.0's clock structure (flow variant lean, settings in
# flow/lean.mk). It starts from release 1.4's placed database: synthesis,
# floorplan, pins and placement are variant mend's, copied. Its clock stage,
# global routing and detailed routing run in variant lean, its repair round
# (flow/eco.tcl with the repair of flow/lean_repair.tcl) on sign-off's
# extraction of the routed database in variant lean_eco, and a second round
# in variant lean_fix, whose final database is the release.
LEAN_RESULTS     = $(WORK)/results/sky130hd/hawkweed_csu/lean
LEAN_ECO_RESULTS = $(WORK)/results/sky130hd/hawkweed_csu/lean_eco
LEAN_SIGNOFF    ?= signoff/hawkweed_csu_lean.toml
LEAN_PARASITICS  = build/signoff/lean_parasitics

LEAN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/lean.mk \
            WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=lean \
            VERILOG_FILES="$(abspath $(MEND_RTL))" PLACE_DENSITY=$(MEND_PLACE_DENSITY) \
            DIE_AREA="$(MEND_DIE_AREA)" CORE_AREA="$(MEND_CORE_AREA)"

LEAN_CTS_INPUTS = $(CTS_INPUTS) flow/lean.mk flow/release2/cts.mk flow/release2/clock_tree.tcl \
                  flow/release2/clock_balance.tcl flow/release2/post_cts.tcl
LEAN_GRT_INPUTS = $(ROUTE_INPUTS) flow/mend_global_route.tcl flow/lean_global_route.tcl \
                  flow/release2/clock_balance.tcl

$(eval $(call stamp,lean_cts,$(LEAN_CTS_INPUTS)))
$(eval $(call stamp,lean_grt,$(LEAN_GRT_INPUTS)))
$(eval $(call stamp,lean_eco,flow/lean_repair.tcl flow/mend_fix.tcl))

.PHONY: lean lean-cts lean-grt lean-route
lean lean-cts lean-grt lean-route: mend-source
	@$(MAKE) --no-print-directory $(STAMPS)/$(subst -,_,$@).done

# The placed database and what the later stages read of the earlier ones
$(STAMPS)/lean_cts.done: $(STAMPS)/lean_cts.sha256 $(STAMPS)/mend_place.done
	@mkdir -p $(LEAN_RESULTS)
	rm -f $(LEAN_RESULTS)/*
	cp $(MEND_RESULTS)/1_* $(MEND_RESULTS)/2_* $(MEND_RESULTS)/3_* $(LEAN_RESULTS)/
	$(LEAN_ORFS) do-cts
	touch $@

$(STAMPS)/lean_grt.done: $(STAMPS)/lean_grt.sha256 $(STAMPS)/lean_cts.done
	$(LEAN_ORFS) do-5_1_grt
	touch $@

$(STAMPS)/lean_route.done: $(STAMPS)/lean_grt.done
	$(LEAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(LEAN_ORFS) do-finish
	touch $@

$(STAMPS)/lean.done: $(STAMPS)/lean_route.done $(STAMPS)/eco.sha256 $(STAMPS)/lean_eco.sha256
	$(call repair_round,$(LEAN_SIGNOFF),lean,$(LEAN_RESULTS),$(LEAN_PARASITICS),lean_eco,$(LEAN_ECO_RESULTS),CSU_ECO_MACRO_ANTENNA=1 CSU_ECO_EDITS=$(CURDIR)/flow/lean_repair.tcl,$(LEAN_ORFS))
	touch $@

# The second repair round starts from the first round's final database and
# sign-off's extraction of it. Its edit evens the skew over clk_core and
# clk_smp at ss (flow/lean_fix.tcl); its final database is the release.
LEAN_FIX_RESULTS    = $(WORK)/results/sky130hd/hawkweed_csu/lean_fix
LEAN_ECO_PARASITICS = build/signoff/lean_eco_parasitics

.PHONY: lean-fix
lean-fix: mend-source
	@$(MAKE) --no-print-directory $(STAMPS)/lean_fix.done

$(eval $(call stamp,lean_fix,flow/lean_fix.tcl flow/mend_fix.tcl))

$(STAMPS)/lean_fix.done: $(STAMPS)/lean.done $(STAMPS)/lean_fix.sha256 $(STAMPS)/eco.sha256
	$(call repair_round,$(LEAN_SIGNOFF),lean_eco,$(LEAN_ECO_RESULTS),$(LEAN_ECO_PARASITICS),lean_fix,$(LEAN_FIX_RESULTS),CSU_ECO_EDITS=$(CURDIR)/flow/lean_fix.tcl,$(LEAN_ORFS))
	touch $@

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb

check-floorplan: place
	CSU_RESULTS=$(RESULTS) $(if $(FLOORPLAN_ODB),CSU_ODB=$(FLOORPLAN_ODB)) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Unit positions, long paths and band crossings of a routed database
UNIT_ODB ?= $(FINAL_ODB)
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
# Four-state reset simulation, scan shift simulation, masking proofs and
# access times
# ----------------------------------------------------------------------------

.PHONY: fourstate scan formal
fourstate:
	python3 tests/fourstate/run.py

scan:
	python3 tests/scan/run.py --odb $(FINAL_ODB)

formal:
	python3 tests/formal/run.py

# Register port access times of release 1.4's RTL (release 1.5's too) at 3
# and 4 lanes
.PHONY: access
access: mend-source
	python3 tests/access/run.py --source $(MEND_SOURCE) --out build/access

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The final database of release 1.5
FINAL_RESULTS ?= $(LEAN_FIX_RESULTS)

FINAL_ODB     = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS     = $(FINAL_RESULTS)/6_final.gds
HANDOFF       = build/handoff
HANDOFF_WORK  = build/handoff_work
VIEWS_SIGNOFF ?= build/signoff/hawkweed_csu_lean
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
	@echo "views: $@ is missing; build the final database first (make lean-fix)"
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
