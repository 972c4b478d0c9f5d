# Stop partition hwq_stop: synthesis through placement

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

STOP_BUILD := build/stop
STOP_THREADS := 8
STOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STOP_MODES := func mbist shift
STOP_ORFS_RESULTS := $(STOP_BUILD)/orfs/results/asap7/hwq_stop/base
STOP_ORFS_REPORTS := $(STOP_BUILD)/orfs/reports/asap7/hwq_stop/base

STOP_RTL := rtl/hwq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/stop/*.sv)) rtl/hwq_stop.sv
STOP_SDC := flow/sdc/hwq_stop_func.sdc flow/sdc/hwq_stop_mbist.sdc flow/sdc/hwq_stop_shift.sdc \
            flow/sdc/hwq_stop_ports.sdc
STOP_SETUP := flow/flow.mk flow/stop/setup.tcl
STOP_TIMING := flow/stop/timing.tcl flow/common/constraints.tcl $(STOP_SDC)

STOP_OPENROAD := STOP_BUILD=$(STOP_BUILD) openroad -no_init -exit -threads $(STOP_THREADS)

# Results that sign-off and the top read
STOP_SYNTH_V := $(STOP_BUILD)/1_synth.v
STOP_GLOBAL_ODB := $(STOP_BUILD)/3_1_global.odb
STOP_PLACED_ODB := $(STOP_BUILD)/3_3_place.odb

# The top's placed database, judged by check_floorplan once it exists
STOP_TOP_ODB = $(or $(RING_PLACE_ODB),build/ring/place.odb)

.PHONY: stop-synth stop-floorplan stop-taps stop-pdn stop-scan stop-global stop-repair stop-place stop-views
.PHONY: stop-ci stop-check stop-early stop-clean stop-inputs-changed

stop-synth: $(STOP_BUILD)/1_synth.v
stop-floorplan: $(STOP_BUILD)/2_1_floorplan.odb
stop-taps: $(STOP_BUILD)/2_2_taps.odb
stop-pdn: $(STOP_BUILD)/2_3_pdn.odb
stop-scan: $(STOP_BUILD)/2_4_scan.odb
stop-global: $(STOP_BUILD)/3_1_global.odb
stop-repair: $(STOP_BUILD)/3_2_repair.odb
stop-place: $(STOP_BUILD)/3_3_place.odb
stop-views: $(STOP_BUILD)/views/hwq_stop.lef

# A stage reruns when the content of its inputs changes, not their dates.
# stop-inputs-changed is never a file, so every stamp recipe runs, but a
# stamp is only rewritten when the checksums differ.
define stop_stamp
$(STOP_BUILD)/stamps/$(1): $(2) stop-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call stop_stamp,synth,$(STOP_RTL) flow/stop/config.mk flow/flow.mk))
$(eval $(call stop_stamp,floorplan,$(STOP_BUILD)/1_synth.v flow/stop/floorplan.tcl flow/common/report.tcl \
  flow/common/scan.tcl flow/common/netlist.tcl $(STOP_SETUP)))
$(eval $(call stop_stamp,taps,$(STOP_BUILD)/2_1_floorplan.odb flow/stop/taps.tcl $(STOP_SETUP)))
$(eval $(call stop_stamp,pdn,$(STOP_BUILD)/2_2_taps.odb flow/stop/pdn.tcl $(STOP_SETUP)))
$(eval $(call stop_stamp,scan,$(STOP_BUILD)/2_3_pdn.odb flow/stop/scan.tcl flow/common/scan.tcl \
  flow/common/netlist.tcl $(STOP_SETUP)))
$(eval $(call stop_stamp,global,$(STOP_BUILD)/2_4_scan.odb flow/stop/global_place.tcl flow/common/scan.tcl \
  flow/common/netlist.tcl $(STOP_TIMING) $(STOP_SETUP)))
$(eval $(call stop_stamp,repair,$(STOP_BUILD)/3_1_global.odb flow/stop/repair.tcl $(STOP_TIMING) $(STOP_SETUP)))
$(eval $(call stop_stamp,detail,$(STOP_BUILD)/3_2_repair.odb flow/stop/detail_place.tcl flow/common/report.tcl \
  $(STOP_TIMING) $(STOP_SETUP)))
$(eval $(call stop_stamp,views,$(STOP_BUILD)/3_3_place.odb flow/stop/views.tcl $(STOP_TIMING) $(STOP_SETUP)))

# Run one OpenROAD stage into its log, and show the log's end if it fails
define stop_run
	@mkdir -p $(STOP_BUILD)/logs
	@echo "hwq_stop: $(1)"
	@$(STOP_OPENROAD) $(2) > $(STOP_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(STOP_BUILD)/logs/$(1).log; exit 1; }
endef

# Synthesis in ORFS. DONT_USE_CELLS goes on the command line because the
# platform's config overwrites it.
$(STOP_BUILD)/1_synth.v: $(STOP_BUILD)/stamps/synth
	@mkdir -p $(STOP_BUILD)/logs $(STOP_BUILD)/reports
	@echo "hwq_stop: synthesis"
	@rm -rf $(STOP_BUILD)/orfs
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/stop/config.mk WORK_HOME=$(CURDIR)/$(STOP_BUILD)/orfs \
	  NUM_CORES=$(STOP_THREADS) "DONT_USE_CELLS=$(STOP_DONT_USE)" \
	  $(CURDIR)/$(STOP_ORFS_RESULTS)/1_2_yosys.v > $(STOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -40 $(STOP_BUILD)/logs/synth.log; exit 1; }
	@cp $(STOP_ORFS_REPORTS)/synth_stat.txt $(STOP_BUILD)/reports/1_synth_stat.txt
	@cp $(STOP_ORFS_RESULTS)/1_2_yosys.v $@

$(STOP_BUILD)/2_1_floorplan.odb: $(STOP_BUILD)/stamps/floorplan
	$(call stop_run,floorplan,flow/stop/floorplan.tcl)

$(STOP_BUILD)/2_2_taps.odb: $(STOP_BUILD)/stamps/taps
	$(call stop_run,taps,flow/stop/taps.tcl)

$(STOP_BUILD)/2_3_pdn.odb: $(STOP_BUILD)/stamps/pdn
	$(call stop_run,pdn,flow/stop/pdn.tcl)

$(STOP_BUILD)/2_4_scan.odb: $(STOP_BUILD)/stamps/scan
	$(call stop_run,scan,flow/stop/scan.tcl)

$(STOP_BUILD)/3_1_global.odb: $(STOP_BUILD)/stamps/global
	$(call stop_run,global_place,flow/stop/global_place.tcl)

$(STOP_BUILD)/3_2_repair.odb: $(STOP_BUILD)/stamps/repair
	$(call stop_run,repair,flow/stop/repair.tcl)

$(STOP_BUILD)/3_3_place.odb: $(STOP_BUILD)/stamps/detail
	$(call stop_run,detail_place,flow/stop/detail_place.tcl)

# Abstract and slow Liberty of the placed stop, for the top
$(STOP_BUILD)/views/hwq_stop.lef: $(STOP_BUILD)/stamps/views
	$(call stop_run,views,flow/stop/views.tcl)

# CI: through global placement, then constraints in every mode, macros,
# supplies, and the floorplan and scan targets
stop-ci: $(STOP_GLOBAL_ODB)
	@for mode in $(STOP_MODES); do \
	  echo "hwq_stop: CI checks, $$mode"; \
	  STOP_MODE=$$mode $(STOP_OPENROAD) flow/stop/ci_checks.tcl > $(STOP_BUILD)/logs/ci_$$mode.log 2>&1 \
	    || { tail -40 $(STOP_BUILD)/logs/ci_$$mode.log; exit 1; }; \
	done
	@STOP_ODB=$(STOP_GLOBAL_ODB) TOP_ODB=$(STOP_TOP_ODB) $(STOP_OPENROAD) scripts/check_floorplan.tcl

stop-check: $(STOP_PLACED_ODB)
	@STOP_ODB=$(STOP_PLACED_ODB) TOP_ODB=$(STOP_TOP_ODB) $(STOP_OPENROAD) scripts/check_floorplan.tcl

STOP_EARLY_ODB ?= $(STOP_GLOBAL_ODB)
stop-early: $(STOP_EARLY_ODB)
	signoff run signoff/hwq_stop.toml --early $(STOP_EARLY_ODB) --out build/signoff/stop_early

stop-clean:
	rm -rf $(STOP_BUILD)/orfs $(STOP_BUILD)/stamps $(STOP_BUILD)/logs $(STOP_BUILD)/reports \
	  $(STOP_BUILD)/views $(STOP_BUILD)/1_synth.v $(STOP_BUILD)/*.odb
