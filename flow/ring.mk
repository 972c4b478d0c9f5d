# Ring top: synthesis with the stops as black boxes, floorplan, power grid, placement, clock tree, routing,
# final layout and hand-off views. Each stage reruns only when the contents of its inputs or its command change.

FLOW_HOME ?= /opt/orfs/flow

RING_BUILD := build/ring
RING_THREADS := 4
RING_STAGE := flow/ring/stage.sh
RING_OPENROAD = openroad -exit -no_init -threads $(RING_THREADS)
# Detailed routing is most of the run and scales with threads; it runs alone
RING_ROUTE_THREADS := 12

RING_RTL ?= rtl/hwq_pkg.sv \
            $(sort $(wildcard rtl/lib/*.sv)) \
            $(sort $(wildcard rtl/stop/*.sv)) \
            rtl/hwq_stop.sv \
            $(sort $(wildcard rtl/top/*.sv)) \
            rtl/hwq_ring.sv

# The platform sets DONT_USE_CELLS itself, so the list must come from make's command line. DFFHQx4 has no
# scan twin.
RING_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stop's abstract and slow-corner view, as the stop's flow writes them. A Liberty view counts only once it
# is newer than the stop's final database; until then the stops are timed as black boxes.
RING_STOP_LEF ?= build/stop/views/hwq_stop.lef
RING_STOP_LIB ?= $(shell test build/stop/views/hwq_stop_slow.lib -nt build/stop/6_final.odb 2>/dev/null && \
                   echo build/stop/views/hwq_stop_slow.lib)
RING_STOP_GDS ?= $(wildcard build/stop/6_final.gds)

# The stop's mean register clock arrival behind its clk pin at the slow corner (ps), from the stop's clock tree
# stage. The top's tree takes it from the stop's Liberty view instead when one is read.
RING_STOP_LATENCY ?= 304

RING_SYNTH_V := $(RING_BUILD)/synth/hwq_ring.v
RING_FLOORPLAN_ODB := $(RING_BUILD)/floorplan.odb
RING_PDN_ODB := $(RING_BUILD)/pdn.odb
RING_GLOBAL_ODB := $(RING_BUILD)/global.odb
RING_PLACE_ODB := $(RING_BUILD)/place.odb
RING_CTS_ODB := $(RING_BUILD)/cts.odb
RING_CTS_REPAIR_ODB := $(RING_BUILD)/cts_repair.odb
RING_GRT_ODB := $(RING_BUILD)/grt.odb
RING_ROUTE_ODB := $(RING_BUILD)/route.odb
RING_ROUTE_ECO_ODB := $(RING_BUILD)/route_eco.odb
RING_ROUTE_FIX_ODB := $(RING_BUILD)/route_fix.odb
RING_HOLD_ECO_ODB := $(RING_BUILD)/hold_eco.odb
RING_HOLD_FIX_ODB := $(RING_BUILD)/hold_fix.odb
RING_CLOCK_ECO_ODB := $(RING_BUILD)/clock_eco.odb
RING_FINAL := $(RING_BUILD)/final

# Placement is timed in the functional mode
RING_SDC := flow/sdc/hwq_ring_func.sdc flow/sdc/hwq_ring_ports.sdc
RING_TCL_COMMON := flow/ring/kit.tcl flow/ring/latency.tcl $(RING_SDC) $(RING_STOP_LIB) \
                   $(subst _slow.lib,_slow.latency,$(RING_STOP_LIB))
RING_PLACE_TCL := flow/ring/place.tcl flow/ring/fanout.tcl flow/common/ring_scan.tcl flow/common/scan.tcl \
                  flow/common/netlist.tcl flow/common/constraints.tcl

RING_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           RING_SDC="$(RING_SDC)" \
           RING_STOP_LIB="$(RING_STOP_LIB)" \
           RING_STOP_LATENCY=$(RING_STOP_LATENCY)
RING_LATE_ENV = $(RING_ENV) RING_REPORTS=$(RING_BUILD)/reports

# The stages after placement time both corners, and the stop's fast view sits beside its slow one
RING_CORNER_TCL := flow/ring/corners.tcl flow/ring/latency.tcl flow/common/constraints.tcl $(RING_SDC) $(RING_STOP_LIB) \
                   $(subst _slow.lib,_fast.lib,$(RING_STOP_LIB)) $(subst _slow.lib,_slow.latency,$(RING_STOP_LIB))

.PHONY: ring-synth ring-floorplan ring-pdn ring-place ring-cts ring-route ring-clock-eco ring-hold-fix ring-final ring-gds ring-views
.PHONY: ring-signoff ring-clean

ring-synth:
	@$(RING_STAGE) $(RING_BUILD)/synth.hash $(RING_BUILD)/logs/synth.log $(RING_RTL) flow/ring/config.mk flow/ring/synth.sh flow/sdc/hwq_ring_func.sdc -- \
	  env FLOW_HOME=$(FLOW_HOME) RING_THREADS=$(RING_THREADS) RING_RTL="$(abspath $(RING_RTL))" \
	  RING_DONT_USE="$(RING_DONT_USE)" flow/ring/synth.sh

ring-floorplan: ring-synth
	@$(RING_STAGE) $(RING_BUILD)/floorplan.hash $(RING_BUILD)/logs/floorplan.log $(RING_SYNTH_V) $(RING_STOP_LEF) flow/ring/floorplan.tcl $(RING_TCL_COMMON) -- \
	  env $(RING_ENV) RING_NETLIST=$(RING_SYNTH_V) RING_STOP_LEF=$(RING_STOP_LEF) RING_OUT=$(RING_FLOORPLAN_ODB) \
	  $(RING_OPENROAD) flow/ring/floorplan.tcl

ring-pdn: ring-floorplan
	@$(RING_STAGE) $(RING_BUILD)/pdn.hash $(RING_BUILD)/logs/pdn.log $(RING_FLOORPLAN_ODB) flow/ring/pdn.tcl \
	  flow/ring/pdn_band.tcl -- \
	  sh -c 'env RING_IN=$(RING_FLOORPLAN_ODB) RING_OUT=$(RING_PDN_ODB) $(RING_OPENROAD) flow/ring/pdn.tcl && \
	    env RING_IN=$(RING_PDN_ODB) RING_OUT=$(RING_PDN_ODB) $(RING_OPENROAD) flow/ring/pdn_band.tcl'

ring-place: ring-pdn
	@$(RING_STAGE) $(RING_BUILD)/place.hash $(RING_BUILD)/logs/place.log $(RING_PDN_ODB) $(RING_PLACE_TCL) $(RING_TCL_COMMON) -- \
	  env $(RING_ENV) RING_IN=$(RING_PDN_ODB) RING_GLOBAL=$(RING_GLOBAL_ODB) RING_OUT=$(RING_PLACE_ODB) \
	  RING_REPORTS=$(RING_BUILD)/reports \
	  $(RING_OPENROAD) flow/ring/place.tcl

ring-cts: ring-place
	@$(RING_STAGE) $(RING_BUILD)/cts.hash $(RING_BUILD)/logs/cts.log $(RING_PLACE_ODB) flow/ring/cts.tcl flow/ring/clock_units.tcl $(RING_CORNER_TCL) -- \
	  env $(RING_LATE_ENV) RING_IN=$(RING_PLACE_ODB) RING_OUT=$(RING_CTS_ODB) \
	  $(RING_OPENROAD) flow/ring/cts.tcl
	@$(RING_STAGE) $(RING_BUILD)/cts_repair.hash $(RING_BUILD)/logs/cts_repair.log $(RING_CTS_ODB) flow/ring/cts_repair.tcl \
	  $(RING_CORNER_TCL) -- \
	  env $(RING_LATE_ENV) RING_IN=$(RING_CTS_ODB) RING_OUT=$(RING_CTS_REPAIR_ODB) \
	  $(RING_OPENROAD) flow/ring/cts_repair.tcl

ring-route: ring-cts
	@$(RING_STAGE) $(RING_BUILD)/grt.hash $(RING_BUILD)/logs/grt.log $(RING_CTS_REPAIR_ODB) flow/ring/global_route.tcl \
	  $(RING_CORNER_TCL) -- \
	  env $(RING_LATE_ENV) RING_IN=$(RING_CTS_REPAIR_ODB) RING_OUT=$(RING_GRT_ODB) \
	  $(RING_OPENROAD) flow/ring/global_route.tcl
	@$(RING_STAGE) $(RING_BUILD)/route.hash $(RING_BUILD)/logs/route.log $(RING_GRT_ODB) flow/ring/detail_route.tcl -- \
	  env $(RING_LATE_ENV) RING_IN=$(RING_GRT_ODB) RING_OUT=$(RING_ROUTE_ODB) \
	  openroad -exit -no_init -threads $(RING_ROUTE_THREADS) flow/ring/detail_route.tcl
	@$(RING_STAGE) $(RING_BUILD)/route_eco.hash $(RING_BUILD)/logs/route_eco.log $(RING_ROUTE_ODB) \
	  $(RING_BUILD)/reports/route_drc.rpt flow/ring/route_eco_extract.tcl flow/ring/route_eco.tcl flow/ring/drc_report.tcl \
	  flow/ring/nets.tcl flow/ring/eco.tcl \
	  $(RING_CORNER_TCL) -- \
	  sh -c 'env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_ODB) RING_SPEF=$(RING_BUILD)/route_eco.spef \
	      $(RING_OPENROAD) flow/ring/route_eco_extract.tcl && \
	    env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_ODB) RING_ROUTE_DRC=$(RING_BUILD)/reports/route_drc.rpt \
	      RING_SPEF=$(RING_BUILD)/route_eco.spef RING_OUT=$(RING_ROUTE_ECO_ODB) \
	      openroad -exit -no_init -threads $(RING_ROUTE_THREADS) flow/ring/route_eco.tcl && \
	    rm -f $(RING_BUILD)/route_eco.spef'
	@$(RING_STAGE) $(RING_BUILD)/route_fix.hash $(RING_BUILD)/logs/route_fix.log $(RING_ROUTE_ECO_ODB) \
	  $(RING_BUILD)/reports/route_eco_drc.rpt flow/ring/route_eco_extract.tcl flow/ring/route_fix.tcl flow/ring/drc_report.tcl \
	  flow/ring/nets.tcl flow/ring/eco.tcl $(RING_CORNER_TCL) -- \
	  sh -c 'env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_ECO_ODB) RING_SPEF=$(RING_BUILD)/route_fix.spef \
	      $(RING_OPENROAD) flow/ring/route_eco_extract.tcl && \
	    env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_ECO_ODB) RING_ROUTE_DRC=$(RING_BUILD)/reports/route_eco_drc.rpt \
	      RING_SPEF=$(RING_BUILD)/route_fix.spef RING_OUT=$(RING_ROUTE_FIX_ODB) \
	      openroad -exit -no_init -threads $(RING_ROUTE_THREADS) flow/ring/route_fix.tcl && \
	    rm -f $(RING_BUILD)/route_fix.spef'
	@$(RING_STAGE) $(RING_BUILD)/hold_eco.hash $(RING_BUILD)/logs/hold_eco.log $(RING_ROUTE_FIX_ODB) \
	  $(RING_BUILD)/reports/route_fix_drc.rpt flow/ring/route_eco_extract.tcl flow/ring/hold_eco.tcl flow/ring/drc_report.tcl \
	  flow/ring/nets.tcl flow/ring/eco.tcl $(RING_CORNER_TCL) -- \
	  sh -c 'env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_FIX_ODB) RING_SPEF=$(RING_BUILD)/hold_eco.spef \
	      $(RING_OPENROAD) flow/ring/route_eco_extract.tcl && \
	    env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_FIX_ODB) RING_ROUTE_DRC=$(RING_BUILD)/reports/route_fix_drc.rpt \
	      RING_SPEF=$(RING_BUILD)/hold_eco.spef RING_OUT=$(RING_HOLD_ECO_ODB) \
	      openroad -exit -no_init -threads $(RING_ROUTE_THREADS) flow/ring/hold_eco.tcl && \
	    rm -f $(RING_BUILD)/hold_eco.spef'

ring-final: ring-route
	@$(RING_STAGE) $(RING_BUILD)/final.hash $(RING_BUILD)/logs/final.log $(RING_HOLD_ECO_ODB) flow/ring/final.tcl flow/ring/nets.tcl -- \
	  env $(RING_LATE_ENV) RING_IN=$(RING_HOLD_ECO_ODB) RING_FINAL=$(RING_FINAL) \
	  $(RING_OPENROAD) flow/ring/final.tcl
	@$(RING_STAGE) $(RING_BUILD)/gds.hash $(RING_BUILD)/logs/gds.log $(RING_FINAL)/hwq_ring.def $(RING_STOP_LEF) $(RING_STOP_GDS) -- \
	  $(MAKE) --no-print-directory -f flow/ring.mk ring-gds RING_STOP_GDS="$(RING_STOP_GDS)"

# Clock ECO on the routed top (flow/ring/clock_eco.tcl): measures the routed clock arrivals, adds delay chains,
# repairs slew, setup and hold on extracted wires and routes the signal nets again. Not chained ahead of the
# final stage: on the fifth pass its reroute still had 3,764 violations after 5 iterations, where the detailed
# route had 394 (runs/ring_pass5.rst), and the final stage reads the detailed route's database.
ring-clock-eco: ring-route
	@$(RING_STAGE) $(RING_BUILD)/clock_eco.hash $(RING_BUILD)/logs/clock_eco.log $(RING_ROUTE_ODB) flow/ring/clock_eco.tcl \
	  flow/ring/clock_units.tcl flow/ring/nets.tcl $(RING_CORNER_TCL) -- \
	  env $(RING_LATE_ENV) RING_IN=$(RING_ROUTE_ODB) RING_OUT=$(RING_CLOCK_ECO_ODB) \
	  openroad -exit -no_init -threads $(RING_ROUTE_THREADS) flow/ring/clock_eco.tcl

# Last fix on the hold ECO's database (flow/ring/hold_fix.tcl): a faster threshold voltage for each driver of a
# pin over the slew limit, and a reroute from the guides for the 4 violations that the hold ECO's router left.
# Not chained ahead of the final stage until a run of it has been signed off (runs/ring_pass17.rst).
ring-hold-fix: ring-route
	@$(RING_STAGE) $(RING_BUILD)/hold_fix.hash $(RING_BUILD)/logs/hold_fix.log $(RING_HOLD_ECO_ODB) \
	  $(RING_BUILD)/reports/hold_eco_drc.rpt flow/ring/route_eco_extract.tcl flow/ring/hold_fix.tcl flow/ring/drc_report.tcl \
	  flow/ring/nets.tcl flow/ring/eco.tcl $(RING_CORNER_TCL) -- \
	  sh -c 'env $(RING_LATE_ENV) RING_IN=$(RING_HOLD_ECO_ODB) RING_SPEF=$(RING_BUILD)/hold_fix.spef \
	      $(RING_OPENROAD) flow/ring/route_eco_extract.tcl && \
	    env $(RING_LATE_ENV) RING_IN=$(RING_HOLD_ECO_ODB) RING_ROUTE_DRC=$(RING_BUILD)/reports/hold_eco_drc.rpt \
	      RING_SPEF=$(RING_BUILD)/hold_fix.spef RING_OUT=$(RING_HOLD_FIX_ODB) \
	      openroad -exit -no_init -threads $(RING_ROUTE_THREADS) flow/ring/hold_fix.tcl && \
	    rm -f $(RING_BUILD)/hold_fix.spef'

# GDS from the DEF with the platform's layer map. The stops come from their own GDS when it exists, otherwise
# they stay LEF abstracts and their cells are empty. The .lyt finds its LEFs relative to the DEF's folder.
RING_PLATFORM := $(FLOW_HOME)/platforms/asap7
ring-gds:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(RING_PLATFORM)/KLayout/asap7.lyt --output $(RING_FINAL)/asap7.lyt \
	  --lef-files $(RING_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(RING_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(RING_STOP_LEF)) \
	  --reference-dir $(RING_FINAL)
	GDS_ALLOW_EMPTY='fake.*|hwq_stop' klayout -zz -rd design_name=hwq_ring -rd in_def=$(RING_FINAL)/hwq_ring.def \
	  -rd in_files="$(foreach vt,L R SL,$(RING_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(RING_STOP_GDS)" \
	  -rd seal_file= -rd out_file=$(RING_FINAL)/hwq_ring.gds -rd tech_file=$(RING_FINAL)/asap7.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py
	@echo "ring: GDS with the stops $(if $(RING_STOP_GDS),from $(RING_STOP_GDS),as empty LEF abstracts)"

# Hand-off views, one OpenROAD session a corner: with several corners loaded, every Liberty view would get the
# slow corner's delays
RING_VIEW_CORNERS := slow fast typical
RING_MODES := func mbist shift
ring-views: ring-final
	@$(RING_STAGE) $(RING_BUILD)/views.hash $(RING_BUILD)/logs/views.log $(RING_FINAL)/hwq_ring.odb flow/ring/views.tcl \
	  $(RING_CORNER_TCL) -- \
	  sh -c 'for corner in $(RING_VIEW_CORNERS); do \
	    env $(RING_LATE_ENV) RING_CORNER=$$corner RING_IN=$(RING_FINAL)/hwq_ring.odb RING_VIEWS=$(RING_BUILD)/views \
	      $(RING_OPENROAD) flow/ring/views.tcl || exit 1; done'
	@$(RING_STAGE) $(RING_BUILD)/sdc_views.hash $(RING_BUILD)/logs/sdc_views.log $(RING_FINAL)/hwq_ring.odb \
	  $(RING_BUILD)/views/hwq_ring_slow.spef flow/ring/sdc_view.tcl flow/ring/kit.tcl flow/common/constraints.tcl \
	  $(foreach mode,$(RING_MODES),flow/sdc/hwq_ring_$(mode).sdc) flow/sdc/hwq_ring_ports.sdc $(RING_STOP_LIB) -- \
	  sh -c 'for mode in $(RING_MODES); do \
	    env $(RING_ENV) RING_MODE=$$mode RING_IN=$(RING_FINAL)/hwq_ring.odb RING_VIEWS=$(RING_BUILD)/views \
	      $(RING_OPENROAD) flow/ring/sdc_view.tcl || exit 1; done'

# Sign-off of the top on its final layout, alone on the machine by then
RING_SIGNOFF_JOBS := 14
ring-signoff: ring-final ring-views
	signoff run signoff/hwq_ring.toml -j $(RING_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/hwq_ring

ring-clean:
	rm -rf $(RING_BUILD)/orfs $(RING_BUILD)/synth $(RING_BUILD)/logs $(RING_BUILD)/reports $(RING_BUILD)/*.odb $(RING_BUILD)/*.hash \
	  $(RING_FINAL) $(RING_BUILD)/views
