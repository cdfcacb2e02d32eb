# Back-invalidates go out before the region's tracker entries drain
s/^    recall_active & !tracker_in_region(recall_region) & presence\[o\]$/    recall_active \& presence[o]/
