include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# arrangement B, the tables at the south-east
export MACRO_COLUMN_EAST = table:MX line_buffer:MX line_buffer:R0
export MACRO_PAIR = table:R180:south
