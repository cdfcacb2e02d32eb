# The victim choice ignores the allocations of the two previous decisions,
# and the kept way, which covers them alone at the base size
/^       | (exists h : 0..1 do alloc\[h\].valid & alloc\[h\].way = w endexists);$/d
/^       | way_kept(w)$/d
s/^       | (recall_phase != R_IDLE & recall_way = w)$/       | (recall_phase != R_IDLE \& recall_way = w);/
