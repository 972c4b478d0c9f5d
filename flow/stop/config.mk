# ORFS synthesis of the ring stop partition

HWQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = hwq_stop
export DESIGN_NICKNAME = hwq_stop

# RTL, package first
HWQ_STOP_RTL ?= $(HWQ_ROOT)/rtl/hwq_pkg.sv \
                $(sort $(wildcard $(HWQ_ROOT)/rtl/lib/*.sv)) \
                $(sort $(wildcard $(HWQ_ROOT)/rtl/stop/*.sv)) \
                $(HWQ_ROOT)/rtl/hwq_stop.sv
export VERILOG_FILES = $(HWQ_STOP_RTL)
export SYNTH_HDL_FRONTEND = slang

# Synthesis reads only the clock period from the SDC, and ABC gets it directly
export SDC_FILE = $(HWQ_ROOT)/flow/sdc/hwq_stop_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Register file macro, read as a black box
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Slow corner, three thresholds with LVT for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
