# Ring top: synthesis with the stops as black boxes, floorplan, power grid and placement.
# Each stage reruns only when the contents of its inputs or its command change.

FLOW_HOME ?= /opt/orfs/flow

RING_BUILD := build/ring
RING_THREADS := 4
RING_STAGE := flow/ring/stage.sh
RING_OPENROAD = openroad -exit -no_init -threads $(RING_THREADS)

RING_RTL ?= rtl/hwq_pkg.sv \
            $(sort $(wildcard rtl/lib/*.sv)) \
            $(sort $(wildcard rtl/stop/*.sv)) \
            rtl/hwq_stop.sv \
            $(sort $(wildcard rtl/top/*.sv)) \
            rtl/hwq_ring.sv

# The platform sets DONT_USE_CELLS itself, so the list must come from make's command line. DFFHQx4 has no
# scan twin.
RING_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stop's abstract and slow-corner view, as the stop's flow writes them
RING_STOP_LEF ?= build/stop/views/hwq_stop.lef
RING_STOP_LIB ?= $(wildcard build/stop/views/hwq_stop_slow.lib)

RING_SYNTH_V := $(RING_BUILD)/synth/hwq_ring.v
RING_FLOORPLAN_ODB := $(RING_BUILD)/floorplan.odb
RING_PDN_ODB := $(RING_BUILD)/pdn.odb
RING_GLOBAL_ODB := $(RING_BUILD)/global.odb
RING_PLACE_ODB := $(RING_BUILD)/place.odb

# Placement is timed in the functional mode
RING_SDC := flow/sdc/hwq_ring_func.sdc flow/sdc/hwq_ring_ports.sdc
RING_TCL_COMMON := flow/ring/kit.tcl $(RING_SDC) $(RING_STOP_LIB)
RING_PLACE_TCL := flow/ring/place.tcl flow/ring/fanout.tcl flow/common/ring_scan.tcl flow/common/scan.tcl \
                  flow/common/netlist.tcl flow/common/constraints.tcl

RING_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           RING_SDC="$(RING_SDC)" \
           RING_STOP_LIB="$(RING_STOP_LIB)"

.PHONY: ring-synth ring-floorplan ring-pdn ring-place ring-clean

ring-synth:
	@$(RING_STAGE) $(RING_BUILD)/synth.hash $(RING_BUILD)/logs/synth.log $(RING_RTL) flow/ring/config.mk flow/ring/synth.sh flow/sdc/hwq_ring_func.sdc -- \
	  env FLOW_HOME=$(FLOW_HOME) RING_THREADS=$(RING_THREADS) RING_RTL="$(abspath $(RING_RTL))" \
	  RING_DONT_USE="$(RING_DONT_USE)" flow/ring/synth.sh

ring-floorplan: ring-synth
	@$(RING_STAGE) $(RING_BUILD)/floorplan.hash $(RING_BUILD)/logs/floorplan.log $(RING_SYNTH_V) $(RING_STOP_LEF) flow/ring/floorplan.tcl $(RING_TCL_COMMON) -- \
	  env $(RING_ENV) RING_NETLIST=$(RING_SYNTH_V) RING_STOP_LEF=$(RING_STOP_LEF) RING_OUT=$(RING_FLOORPLAN_ODB) \
	  $(RING_OPENROAD) flow/ring/floorplan.tcl

ring-pdn: ring-floorplan
	@$(RING_STAGE) $(RING_BUILD)/pdn.hash $(RING_BUILD)/logs/pdn.log $(RING_FLOORPLAN_ODB) flow/ring/pdn.tcl -- \
	  env RING_IN=$(RING_FLOORPLAN_ODB) RING_OUT=$(RING_PDN_ODB) \
	  $(RING_OPENROAD) flow/ring/pdn.tcl

ring-place: ring-pdn
	@$(RING_STAGE) $(RING_BUILD)/place.hash $(RING_BUILD)/logs/place.log $(RING_PDN_ODB) $(RING_PLACE_TCL) $(RING_TCL_COMMON) -- \
	  env $(RING_ENV) RING_IN=$(RING_PDN_ODB) RING_GLOBAL=$(RING_GLOBAL_ODB) RING_OUT=$(RING_PLACE_ODB) \
	  RING_REPORTS=$(RING_BUILD)/reports \
	  $(RING_OPENROAD) flow/ring/place.tcl

ring-clean:
	rm -rf $(RING_BUILD)/orfs $(RING_BUILD)/synth $(RING_BUILD)/logs $(RING_BUILD)/reports $(RING_BUILD)/*.odb $(RING_BUILD)/*.hash
