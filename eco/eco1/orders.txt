# The first-level nodes at the ends of the minimum search keep their inner
# leaves, lane 1 at node 0 and lane 46 at node 23.
hold u_correlator.g_lane[1].u_lane.sum < u_correlator.g_lane[0].u_lane.sum
hold u_correlator.g_lane[46].u_lane.sum < u_correlator.g_lane[47].u_lane.sum
