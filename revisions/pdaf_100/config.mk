include $(FLOW_DIR)/config.mk

# clock plan skew at 10 ns, added to the setup uncertainty until the tree is built
export CLOCK_PLAN_SKEW = 0.17

# clock tree cells, the buf family for its balance
export CLOCK_TREE_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
	sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
