# reduced outline
# The strip along the north edge goes to the decoder. The netlist comes to 56% by the starting
# definition with 240 rows in place of 255 (56.03%; 241 rows give 55.80% and 239 rows 56.27%), so
# the north edge is 56.70 um lower. Every other setting is the base outline's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CORE_AREA = 15.36 3.78 3870.72 910.98
export DIE_AREA = 0 0 3886.08 914.76
