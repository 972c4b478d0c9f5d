# ORFS synthesis of the ring top, with the stops as black boxes

HWQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = hwq_ring
export DESIGN_NICKNAME = hwq_ring

# RTL, package first
HWQ_RING_RTL ?= $(HWQ_ROOT)/rtl/hwq_pkg.sv \
                $(sort $(wildcard $(HWQ_ROOT)/rtl/lib/*.sv)) \
                $(sort $(wildcard $(HWQ_ROOT)/rtl/stop/*.sv)) \
                $(HWQ_ROOT)/rtl/hwq_stop.sv \
                $(sort $(wildcard $(HWQ_ROOT)/rtl/top/*.sv)) \
                $(HWQ_ROOT)/rtl/hwq_ring.sv
export VERILOG_FILES = $(HWQ_RING_RTL)
export SYNTH_HDL_FRONTEND = slang

# The stop is hardened on its own, so the top keeps only its instances
export SYNTH_BLACKBOXES = hwq_stop

# The stop's register file stays inside it, read here only so that the
# stop's RTL elaborates
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Only the clock period is taken from the SDC
export SDC_FILE = $(HWQ_ROOT)/flow/sdc/hwq_ring_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Kit settings shared with the stop
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
