export MACRO_COLUMN_WEST = line_buffer:R180 line_buffer:R180 line_buffer:R0
