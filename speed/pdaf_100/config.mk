include $(FLOW_DIR)/config.mk

# clock plan skew at 10 ns, added to the setup uncertainty until the tree is built
export CLOCK_PLAN_SKEW = 0.17
