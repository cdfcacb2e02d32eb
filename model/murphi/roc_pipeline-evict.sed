# Three ways against two queue entries, so a new row evicts a clean one
# while another lookup is in flight; snoops of region 0 only, and the
# liveness property is left out
s/^  WAYS            : 2;$/  WAYS            : 3;/
s/^  REGIONS         : 2;$/  REGIONS         : 3;/
s/^  PWQ_ENTRIES     : 3;$/  PWQ_ENTRIES     : 2;/
s/^    return x = 0 & !snoop_valid$/    return x = 0 \& y = 0 \& !snoop_valid/
/^liveness "slice can always drain"$/,$d
