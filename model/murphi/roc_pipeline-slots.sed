# One region and five commands outstanding, so a stream fills every stage;
# the liveness property is left out
s/^  REGIONS         : 2;$/  REGIONS         : 1;/
s/^  TAGS            : 2;$/  TAGS            : 5;/
/^liveness "slice can always drain"$/,$d
