# reduced outline
# The strip along the north edge goes to the decoder. The same netlist comes to 56% by the
# starting definition with 228 rows in place of 255, so the north edge is 102.06 um lower. Every
# other setting is the base outline's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CORE_AREA = 15.36 3.78 3870.72 865.62
export DIE_AREA = 0 0 3886.08 869.40
