# reduced outline
# The strip along the north edge goes to the decoder. The same netlist comes to 56% by the
# starting definition with 236 rows in place of 255, so the north edge is 71.82 um lower. Every
# other setting is the base outline's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CORE_AREA = 15.36 3.78 3870.72 895.86
export DIE_AREA = 0 0 3886.08 899.64
