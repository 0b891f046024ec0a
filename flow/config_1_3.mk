# rop release 1.3, the 1.2 GHz speed grade, on ASAP7

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# Netlist and constraints
export SDC_FILE = $(ROP_HOME)/constraints/rop_func_1200.sdc
