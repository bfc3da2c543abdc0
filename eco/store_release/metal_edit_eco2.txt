# The store-release fix in metal on ECO 2 in metal. The functions are those
# of ECO 1 in metal's edit:
#   end_before    <= frame_end
#   load_allowed'  = _02550_ & !end_before, at _28540_ and _47999_
#   no_load'       = _00831_ | end_before, at the table's gates
# ECO 2 took most of the configuration cluster's multiplexers and NAND2
# gates, so the edit uses the kinds that are left near its south edge. An
# O21AI with both A inputs on one net is a NAND, and load_allowed' is the
# inverse of NAND(_02550_, !end_before), driven by an inverter, since an
# O21AI or XOR2 output is too weak for the 250 um back to the loads.
# frame_end takes the bank-0 term from net6025, the copy of net6024 that
# runs below the cluster's west side.
#
# As in ECO 1 in metal, the long nets are kept to met1 and met2, where they
# cross the clock trunk's met3 and met4 wires with the least coupling.

# nets and pins of the base layers
expect _28537_ Y _02550_
expect _28540_ A2 _02550_
expect _47999_ B_N _02550_
expect _26844_ X _00831_
expect _48865_ A _00831_
expect _48869_ A2 _00831_
expect _49551_ Y _25932_
expect _49554_ Y _25935_
expect rebuffer6025 A _25932_
expect rebuffer6025 Y net6025
expect rebuffer6027 A _25935_
expect rebuffer6027 Y net6027
expect u_config.g_set[0].g_window[12].gain_a_q[11]$_DFFE_PP0P_ RESET_B net12659

net frame_end
net end_before
net end_before_n
net load_blocked
net allowed
net no_load

cell frame_end o21ai spare_config_o21ai_1
connect frame_end A1 net6025
connect frame_end A2 net6025
connect frame_end B1 net6027
connect frame_end Y frame_end

cell end_before sdfrtp spare_config_sdfrtp_2
connect end_before D frame_end
connect end_before RESET_B net12659
connect end_before Q end_before

cell no_load mux2 spare_config_mux2_10
connect no_load S end_before
connect no_load A0 _00831_
connect no_load A1 end_before
connect no_load X no_load

cell end_before_n nor2 spare_config_nor2_5
connect end_before_n A end_before
connect end_before_n B end_before
connect end_before_n Y end_before_n

cell load_blocked o21ai spare_config_o21ai_2
connect load_blocked A1 _02550_
connect load_blocked A2 _02550_
connect load_blocked B1 end_before_n
connect load_blocked Y load_blocked

cell allowed inv spare_config_inv_5
connect allowed A load_blocked
connect allowed Y allowed

# the parser's and the receive FIFO's paths
move _28540_ A2 allowed
move _47999_ B_N allowed

# the table's choice of store
move _48865_ A no_load
move _48869_ A2 no_load

layers met1-met2 net6025 net6027 _02550_ _00831_ allowed no_load end_before_n load_blocked
