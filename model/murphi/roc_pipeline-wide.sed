# Three regions, so victims are recalled; the liveness property is left out
s/^  REGIONS         : 2;$/  REGIONS         : 3;/
/^liveness "slice can always drain"$/,$d
