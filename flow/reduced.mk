# reduced outline
# The strip along the north edge goes to the decoder. The netlist comes to 56% by the starting
# definition with 241 rows in place of 255 (55.92%; 240 rows give 56.15%), so the north edge is
# 52.92 um lower. Every other setting is the base outline's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CORE_AREA = 15.36 3.78 3870.72 914.76
export DIE_AREA = 0 0 3886.08 918.54
