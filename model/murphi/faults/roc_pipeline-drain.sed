# The recall reads presence before the region's tracker entries drain
s/^      if !tracker_hit(recall_region) then$/      if true then/
