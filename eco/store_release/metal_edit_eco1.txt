# The store-release fix in metal on ECO 1 in metal, on spares of the
# configuration cluster:
#   end_before    <= frame_end
#   load_allowed'  = _02550_ & !end_before, at _28540_ and _47999_
#   no_load'       = _00831_ | end_before, at the table's gates
# frame_end is the OR of the two banks' frame-end terms (_25932_, _25935_),
# so it is one NAND of their inverses, net6024 and net6027. The register
# keeps its clock leaf and its place in its scan chain. The multiplexers
# take end_before on a data pin, so no wire runs to a distant tie cell.
#
# Every spare lies across the clock trunk or a branch that reaches the
# latest sinks, so the long nets cross them. They are kept to met1 and
# met2, where a crossing of the trunk's met3 and met4 wires couples least.
# The register's reset comes from net10194, which crossed the trunk on met4,
# and which the edit routes again on met2.

# nets and pins of the base layers
expect _28537_ Y _02550_
expect _28540_ A2 _02550_
expect _47999_ B_N _02550_
expect _26844_ X _00831_
expect _48865_ A _00831_
expect _48869_ A2 _00831_
expect _49551_ Y _25932_
expect _49554_ Y _25935_
expect rebuffer6024 A _25932_
expect rebuffer6024 Y net6024
expect rebuffer6027 A _25935_
expect rebuffer6027 Y net6027
expect rebuffer10194 X net10194
expect rebuffer10212 A net10194

net frame_end
net end_before
net end_before_n
net allowed
net no_load

cell frame_end nand2 spare_config_nand2_8
connect frame_end A net6024
connect frame_end B net6027
connect frame_end Y frame_end

cell end_before sdfrtp spare_config_sdfrtp_3
connect end_before D frame_end
connect end_before RESET_B net10194
connect end_before Q end_before

cell end_before_n inv spare_config_inv_3
connect end_before_n A end_before
connect end_before_n Y end_before_n

cell allowed mux2 spare_config_mux2_26
connect allowed S end_before_n
connect allowed A0 end_before_n
connect allowed A1 _02550_
connect allowed X allowed

cell no_load mux2 spare_config_mux2_21
connect no_load S end_before
connect no_load A0 _00831_
connect no_load A1 end_before
connect no_load X no_load

# the parser's and the receive FIFO's paths
move _28540_ A2 allowed
move _47999_ B_N allowed

# the table's choice of store
move _48865_ A no_load
move _48869_ A2 no_load

layers met1-met2 net6024 net6027 _02550_ _00831_ allowed no_load net10194
