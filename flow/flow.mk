# Stop partition hwq_stop: synthesis to GDS, hand-off views and sign-off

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
STOP_SETUP := flow/stop/setup.tcl
STOP_CORNERS := flow/stop/corners.tcl
STOP_TIMING := flow/stop/timing.tcl flow/common/constraints.tcl $(STOP_SDC)
STOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
STOP_VIEW_CORNERS := slow fast typical

STOP_OPENROAD := STOP_BUILD=$(STOP_BUILD) openroad -no_init -exit -threads $(STOP_THREADS)

# Results that sign-off and the top read
STOP_SYNTH_V := $(STOP_BUILD)/1_synth.v
STOP_GLOBAL_ODB := $(STOP_BUILD)/3_1_global.odb
STOP_PLACED_ODB := $(STOP_BUILD)/3_3_place.odb
STOP_FINAL_ODB := $(STOP_BUILD)/6_final.odb
STOP_FINAL_GDS := $(STOP_BUILD)/6_final.gds
STOP_VIEWS := $(STOP_BUILD)/views/hwq_stop.lef $(STOP_BUILD)/views/hwq_stop.v \
              $(foreach corner,$(STOP_VIEW_CORNERS),$(STOP_BUILD)/views/hwq_stop_$(corner).lib \
                $(STOP_BUILD)/views/hwq_stop_$(corner).spef $(STOP_BUILD)/views/hwq_stop_$(corner).latency) \
              $(foreach mode,$(STOP_MODES),$(STOP_BUILD)/views/hwq_stop_$(mode).sdc)

# The top's placed database, judged by check_floorplan once it exists
STOP_TOP_ODB = $(or $(RING_PLACE_ODB),build/ring/place.odb)

.PHONY: stop-synth stop-floorplan stop-taps stop-pdn stop-scan stop-global stop-repair stop-place
.PHONY: stop-cts stop-route stop-eco stop-route-eco stop-final stop-views stop-signoff
.PHONY: stop-ci stop-check stop-early stop-clean stop-inputs-changed

stop-synth: $(STOP_BUILD)/1_synth.v
stop-floorplan: $(STOP_BUILD)/2_1_floorplan.odb
stop-taps: $(STOP_BUILD)/2_2_taps.odb
stop-pdn: $(STOP_BUILD)/2_3_pdn.odb
stop-scan: $(STOP_BUILD)/2_4_scan.odb
stop-global: $(STOP_BUILD)/3_1_global.odb
stop-repair: $(STOP_BUILD)/3_2_repair.odb
stop-place: $(STOP_BUILD)/3_3_place.odb
stop-cts: $(STOP_BUILD)/4_2_cts_repair.odb
stop-route: $(STOP_BUILD)/5_2_route.odb
stop-eco: $(STOP_BUILD)/5_3_eco.odb
stop-route-eco: $(STOP_BUILD)/5_4_route_eco.odb
stop-final: $(STOP_FINAL_ODB) $(STOP_FINAL_GDS)
stop-views: $(STOP_BUILD)/stamps/views.done $(STOP_BUILD)/stamps/sdc_views.done

# A stage reruns when the content of its inputs changes, not their dates.
# stop-inputs-changed is never a file, so every stamp recipe runs, but a
# stamp is only rewritten when the checksums differ. The third argument
# holds the make settings that a stage takes from this file.
define stop_stamp
$(STOP_BUILD)/stamps/$(1): $(2) stop-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "settings: $(3)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call stop_stamp,synth,$(STOP_RTL) flow/stop/config.mk,$(STOP_DONT_USE)))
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
$(eval $(call stop_stamp,cts,$(STOP_BUILD)/3_3_place.odb flow/stop/cts.tcl flow/common/netlist.tcl \
  $(STOP_TIMING) $(STOP_SETUP)))
$(eval $(call stop_stamp,cts_repair,$(STOP_BUILD)/4_1_cts.odb flow/stop/cts_repair.tcl flow/common/report.tcl \
  $(STOP_TIMING) $(STOP_CORNERS)))
$(eval $(call stop_stamp,global_route,$(STOP_BUILD)/4_2_cts_repair.odb flow/stop/global_route.tcl \
  $(STOP_TIMING) $(STOP_CORNERS)))
$(eval $(call stop_stamp,detail_route,$(STOP_BUILD)/5_1_grt.odb flow/stop/detail_route.tcl $(STOP_SETUP)))
$(eval $(call stop_stamp,eco,$(STOP_BUILD)/5_2_route.odb flow/stop/eco.tcl flow/stop/client_windows.tcl $(STOP_TIMING) \
  $(STOP_CORNERS)))
$(eval $(call stop_stamp,route_eco,$(STOP_BUILD)/5_3_eco.odb flow/stop/route_eco_extract.tcl flow/stop/route_eco.tcl \
  flow/stop/client_windows.tcl \
  $(STOP_TIMING) $(STOP_CORNERS)))
$(eval $(call stop_stamp,final,$(STOP_BUILD)/5_4_route_eco.odb flow/stop/final.tcl flow/common/report.tcl \
  $(STOP_TIMING) $(STOP_CORNERS)))
$(eval $(call stop_stamp,gds,$(STOP_BUILD)/6_final.def))
$(eval $(call stop_stamp,views,$(STOP_FINAL_ODB) flow/stop/views.tcl $(STOP_TIMING) $(STOP_CORNERS),$(STOP_VIEW_CORNERS)))
$(eval $(call stop_stamp,sdc_views,$(STOP_FINAL_ODB) $(STOP_BUILD)/stamps/views.done flow/stop/sdc_view.tcl $(STOP_SDC) \
  flow/common/constraints.tcl $(STOP_SETUP),$(STOP_MODES)))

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

# Clock tree at the slow corner, then repair at both corners
$(STOP_BUILD)/4_1_cts.odb: $(STOP_BUILD)/stamps/cts
	$(call stop_run,cts,flow/stop/cts.tcl)

$(STOP_BUILD)/4_2_cts_repair.odb: $(STOP_BUILD)/stamps/cts_repair
	$(call stop_run,cts_repair,flow/stop/cts_repair.tcl)

$(STOP_BUILD)/5_1_grt.odb: $(STOP_BUILD)/stamps/global_route
	$(call stop_run,global_route,flow/stop/global_route.tcl)

$(STOP_BUILD)/5_2_route.odb: $(STOP_BUILD)/stamps/detail_route
	$(call stop_run,detail_route,flow/stop/detail_route.tcl)

# Late repair on the routed database with extracted parasitics; the final
# stage reads its result
$(STOP_BUILD)/5_3_eco.odb: $(STOP_BUILD)/stamps/eco
	$(call stop_run,eco,flow/stop/eco.tcl)

# Second repair on the first ECO's routed wires, extracted in a session of
# their own; only the changed nets are routed again
$(STOP_BUILD)/5_4_route_eco.odb: $(STOP_BUILD)/stamps/route_eco
	$(call stop_run,route_eco_extract,flow/stop/route_eco_extract.tcl)
	$(call stop_run,route_eco,flow/stop/route_eco.tcl)
	@rm -f $(STOP_BUILD)/5_4_route_eco.spef

$(STOP_FINAL_ODB): $(STOP_BUILD)/stamps/final
	$(call stop_run,final,flow/stop/final.tcl)

$(STOP_BUILD)/6_final.def $(STOP_BUILD)/6_final.v: $(STOP_FINAL_ODB)

# GDS from the DEF with the platform's layer map, cells kept as instances.
# The register file has no layout, so its cell stays empty. The .lyt finds
# its LEFs relative to the DEF's folder.
$(STOP_FINAL_GDS): $(STOP_BUILD)/stamps/gds
	@echo "hwq_stop: gds"
	@mkdir -p $(STOP_BUILD)/gds
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(STOP_PLATFORM)/KLayout/asap7.lyt --output $(STOP_BUILD)/gds/asap7.lyt \
	  --lef-files $(STOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(STOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(STOP_PLATFORM)/lef/fakeregfile_128x64.lef \
	  --reference-dir $(STOP_BUILD)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hwq_stop -rd in_def=$(STOP_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(STOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(STOP_BUILD)/gds/asap7.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(STOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(STOP_BUILD)/logs/gds.log; exit 1; }

# Hand-off views, one OpenROAD session a corner: with several corners
# loaded, every Liberty view would get the slow corner's delays
$(STOP_BUILD)/stamps/views.done: $(STOP_BUILD)/stamps/views
	@for corner in $(STOP_VIEW_CORNERS); do \
	  echo "hwq_stop: views, $$corner"; \
	  STOP_CORNER=$$corner $(STOP_OPENROAD) flow/stop/views.tcl > $(STOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(STOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# Hand-off SDC, one session a mode
$(STOP_BUILD)/stamps/sdc_views.done: $(STOP_BUILD)/stamps/sdc_views
	@for mode in $(STOP_MODES); do \
	  echo "hwq_stop: SDC view, $$mode"; \
	  STOP_MODE=$$mode $(STOP_OPENROAD) flow/stop/sdc_view.tcl > $(STOP_BUILD)/logs/sdc_view_$$mode.log 2>&1 \
	    || { tail -40 $(STOP_BUILD)/logs/sdc_view_$$mode.log; exit 1; }; \
	done
	@touch $@

$(STOP_VIEWS): $(STOP_BUILD)/stamps/views.done $(STOP_BUILD)/stamps/sdc_views.done

# Sign-off of the stop on its final layout
stop-signoff: $(STOP_FINAL_GDS) $(STOP_BUILD)/stamps/views.done $(STOP_BUILD)/stamps/sdc_views.done
	signoff run signoff/hwq_stop.toml -j $(STOP_THREADS) $(SIGNOFF_RECORD) --out build/signoff/hwq_stop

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
	  $(STOP_BUILD)/views $(STOP_BUILD)/gds $(STOP_BUILD)/1_synth.v $(STOP_BUILD)/*.odb \
	  $(STOP_BUILD)/6_final.*
