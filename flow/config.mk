export DESIGN_NAME     = icc
export DESIGN_NICKNAME = icc
export PLATFORM        = asap7

# synthesis
export RTL_DIR            ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_FILES       = $(RTL_DIR)/icc_pkg.sv $(filter-out %/icc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/icc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 841.75

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# The stock full and half adder map gives slow ripple chains at this clock, so Yosys builds its own adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
