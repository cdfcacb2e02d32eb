# Three regions, and the end of a victim recall is not recorded as an allocation
s/^  REGIONS         : 2;$/  REGIONS         : 3;/
/^liveness "slice can always drain"$/,$d
/^              made.valid := true;$/d
/^              made.way := recall_way;$/d
/^              made.region := acquire\[a\].region;$/d
