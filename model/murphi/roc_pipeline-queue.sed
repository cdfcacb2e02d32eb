# One presence queue entry against two ways, so the arbiter stall binds;
# three commands outstanding, and the liveness property is left out
s/^  PWQ_ENTRIES     : 3;$/  PWQ_ENTRIES     : 1;/
s/^  TAGS            : 2;$/  TAGS            : 3;/
/^liveness "slice can always drain"$/,$d
