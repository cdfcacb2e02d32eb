# Three regions, and neither a victim recall end nor an acquire response
# blocks the region whose tag it writes
s/^  REGIONS         : 2;$/  REGIONS         : 3;/
/^liveness "slice can always drain"$/,$d
/^              made.valid := true;$/d
/^              made.way := recall_way;$/d
/^              made.region := acquire\[a\].region;$/d
/^      written\[0\].valid := true;$/d
/^      written\[0\].way := w;$/d
/^      written\[0\].region := r;$/d
