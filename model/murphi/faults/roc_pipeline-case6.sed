# Three response slots, reserved at selection, under a full-rate stream
s/^  REGIONS         : 2;$/  REGIONS         : 1;/
s/^  TAGS            : 2;$/  TAGS            : 5;/
/^liveness "slice can always drain"$/,$d
s/^  RESPONSE_SLOTS  : 4;$/  RESPONSE_SLOTS  : 3;/
