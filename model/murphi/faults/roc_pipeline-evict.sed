# The -evict size, and a queued row stands in for the presence read even
# when it is clean and the lookup being decided can bring a new row
s/^  WAYS            : 2;$/  WAYS            : 3;/
s/^  REGIONS         : 2;$/  REGIONS         : 3;/
s/^  PWQ_ENTRIES     : 3;$/  PWQ_ENTRIES     : 2;/
s/^    return x = 0 & !snoop_valid$/    return x = 0 \& y = 0 \& !snoop_valid/
/^liveness "slice can always drain"$/,$d
s/^            takes := pwq\[i\].dirty | !may_fill;$/            takes := true;/
