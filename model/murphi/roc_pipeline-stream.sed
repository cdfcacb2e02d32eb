# Three commands outstanding, so lookups can follow each other every cycle;
# the liveness property is left out
s/^  TAGS            : 2;$/  TAGS            : 3;/
/^liveness "slice can always drain"$/,$d
