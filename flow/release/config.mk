# Release test: synthesis of one 256x128 instance against every SRAM view the platform holds
export DESIGN_NAME = uses_256x128
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/tests/cases/release/uses_256x128.sv
export SDC_FILE = $(PROJECT_ROOT)/flow/release/uses_256x128.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

export ADDITIONAL_LEFS = $(wildcard $(PLATFORM_DIR)/lef/fakeram_*.lef)
export ADDITIONAL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeram_*.lib)
