include $(FLOW_DIR)/config.mk

# clock tree cells, the buf family for its balance
export CLOCK_TREE_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
	sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
