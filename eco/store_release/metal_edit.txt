# The shared edit that both metal-only revisions took at commit ae857a8,
# kept for reference and read by no stage. Each revision now has an edit of
# its own (metal_edit_eco1.txt, metal_edit_eco2.txt).
#
# The store-release fix in metal on release 1.5's base layers
#
# In the cycle after a frame end both stores count as bound, so that a table
# load right behind the end waits until the loop's release of the frame has
# taken effect:
#   end_before     <= frame_end
#   store_bound[s]  = end_before | (store_bound[s] before the fix)
#
# With both stores bound no load starts, and the table's target and valid
# registers hold. The block's synthesis reads store_bound in load_allowed
# (_02550_), which the parser's and the receive FIFO's paths take, and in
# the table's choice of store, which its logic gates with _00831_, high
# unless a load header is taken. The edit holds load_allowed low and _00831_
# high at the table's gates in that cycle:
#   load_allowed' = end_before ? 0 : _02550_
#   no_load'      = end_before ? 1 : _00831_
# Every net that leaves the block's logic for the spares has a drive of two
# or more, since the nearest spares stand about 175 um away.
#
# frame_end is the OR of the two banks' frame-end terms (_25932_, _25935_),
# whose inverses the inverters rebuffer6024 and rebuffer6027 drive (net6024,
# net6027), so frame_end is one NAND of those. end_before takes a spare
# register on clk_core, which keeps its clock leaf and its place in its scan
# chain, reset from the tree of the configuration registers beside it.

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
expect u_config.g_set[0].g_window[10].gain_b_q[5]$_DFFE_PP0P_ RESET_B net10211

net frame_end
net end_before
net allowed
net no_load

cell frame_end nand2
connect frame_end A net6024
connect frame_end B net6027
connect frame_end Y frame_end

cell end_before sdfrtp
connect end_before D frame_end
connect end_before RESET_B net10211
connect end_before Q end_before

cell allowed mux2
connect allowed S end_before
connect allowed A0 _02550_
connect allowed A1 0
connect allowed X allowed

cell no_load mux2
connect no_load S end_before
connect no_load A0 _00831_
connect no_load A1 1
connect no_load X no_load

# the parser's and the receive FIFO's paths
move _28540_ A2 allowed
move _47999_ B_N allowed

# the table's choice of store
move _48865_ A no_load
move _48869_ A2 no_load
